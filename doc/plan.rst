Yampa-ROB plan
==============

Yampa-ROB is the value-holding reorder buffer and retirement register file of
one application core. It renames a group of four operations a cycle, hands
their eight operands to the issue scheduler, collects results from four
writeback buses and retires up to four operations a cycle into the
architectural register file (ARF). It also carries the load-store unit's L2
fill bus through one register stage. The block is hardened once, flat, on
ASAP7 with top module ``yampa_rob``, and is placed twelve times in the SoC.
It runs at 900 MHz at the slow corner (SS, 0.63 V, 100 C), and from release
2.0 one layout also runs at 1 GHz there.

What you see at the ports and registers is specified in the Yampa-ROB
interface page, and the RTL units and their signals in the Yampa-ROB
microarchitecture page. This page gives the floorplan, the clocking and the
sizes and margins that the layout must hold. Every figure here is an estimate
until a run replaces it, and the run records in ``runs/`` hold the measured
figures.

The banked value store follows "Study of reorder buffer in superscalar
processors" (Zhang He, 2009). Section 3.1 of that paper shows why a ROB with
2N operand reads and N writes a cycle grows too large as one multi-port file,
and section 3.2 proposes both the split into single-port banks and a small
set of retention latches with LRU replacement, which here is the result cache.
The LRU order is kept as a short recent-use history, as in "An
energy-efficient combining way selection technique for the instruction cache
of superscalar processors" (Xie et al., 2011), whose abstract describes way
history for a small associative store.

Modes and corners
-----------------

================  ==============  ==========================================
mode              ``clk`` period  derates
================  ==============  ==========================================
``func``          1111 ps         5% early and late OCV on cells and nets
                  (1000 ps)
``func_aged``     1111 ps         OCV, and 5% late on every cell at the slow
                  (1000 ps)       corner and on clock cells at the fast corner
``shift``         10 ns           as ``func``
``shift_aged``    10 ns           as ``func_aged``
================  ==============  ==========================================

The figures in parentheses are the 1 GHz grade's, whose mode files
(``constraints/yampa_rob_1g_*.sdc``) differ from the 900 MHz ones in the
period alone. ``pclk`` is 10 ns in every mode and asynchronous to ``clk``. The aging derate
multiplies onto the OCV derate, so a late cell at the slow aged corner counts
1.05 x 1.05 = 1.1025 times its library delay. The macros have only a typical
Liberty view, so their delays take a further 10% derate and every figure that
rests on them is an estimate.

Cell and area estimate
----------------------

The first plan took about 49,000 placed standard cells: a synthesized scan
netlist of about 42,000 (10,000 flops and 32,000 logic cells, 8,000 um2) and
5,000 to 9,000 cells of clock tree, hold and slew repair. The registers came
out nearly right (10,541), but synthesis builds 71,478 logic cells, and the
layout adds a sixth again. The corrected plan is about 82,000 synthesized
and about 96,000 placed standard cells, counted without fill, tap and decap
cells, plus nine ``fakeregfile_64x64`` macros (1R1W, 64 x 64,
8.36 x 28.0 um).

The unit rows come from ``make synth-units``, which synthesizes each unit
alone with the block's libraries, cell restrictions and leakage price, a
1111 ps clock at the aged slow corner and the top's parameters (a 4-line
result cache, one queue for each ``BANK``), every port given the whole
cycle. The growth rows come from the cell origin report of run 13.

=============================================  ==========  =========  ==========
part                                           cells       registers  area (um2)
=============================================  ==========  =========  ==========
``u_arf``                                      20,895      2,048      2,273.0
``g_bank[0..3].u_queue``                       14,652      2,460      1,774.7
``u_operand``                                  13,618      1,467      1,481.0
``u_status``                                   9,679       2,112      1,214.4
``u_rename``                                   8,484       608        862.5
``u_writeback``                                3,904       342        397.9
``u_result_cache`` (4 lines)                   3,865       590        440.6
``u_retire``                                   3,112       175        295.6
``u_csr``                                      845         239        115.4
``u_fill``                                     609         288        99.4
``u_dispatch``                                 470         155        68.3
``u_apb``                                      187         53         24.7
two reset synchronizers                        10          4          1.6
nine macro wrappers (a tie cell each)          9           0          0.4
flat synthesis less the sum of the units       1,680       0          91.9
synthesized netlist                            82,019      10,541     9,141.4
synthesized cells removed by the layout        -1,897
placement repair for slew and load             11,428
repair after the tree, on the routes and ECO   299
hold repair                                    2,515
clock tree and macro clock buffers             653
tie cells and their buffers                    87
scan enable tree                               585
placed standard cells                          95,689
nine macros (9 x 234.1 um2)                                           2,106.7
=============================================  ==========  =========  ==========

Flat synthesis holds the same registers as the units but 1,680 more cells,
because a path that crosses units must fit one cycle in the flat netlist. The
selection logic makes the difference against the first plan. The
architectural file alone takes 18,847 logic cells for its eight read and four
write ports, and the write queues, the operand path, the entry status and the
alias table take 7,500 to 12,200 each. These are small cells, so the
synthesized area is only 14% above the estimate of 8,000 um2 while the count
is twice the estimate.

Placement repair is the largest growth. It buffers about 5,700 nets for
the 100 ps transition limit, most with one to three buffers, and the
256-load entry selects and decodes take 15 to 17 each. Before placement the
flow takes every RVT cell to its LVT twin, which drives harder on the same
footprint, and takes out the 1,880 buffers that synthesis built for loads
without wires. The placer's own repair passes are not kept, the scan flops
are sized for their loads, and the other drivers are sized before any net
is buffered. Setup is repaired by sizing first, and slews on the routes only
where the extracted wires show them. Hold repair puts 883 of its 2,515
cells on paths from input ports to registers, whose minimum input delay
is 0. Release 1.0 placed 123,093 cells
with the placer's repairs kept; run 13 records the causes and the trials.

Core outline
------------

Utilization is the synthesized scan netlist's cell area plus the macro area,
over the core area.

.. code-block:: text

   core area  = (8,000 + 2,107) / 0.47      = 21,504 um2
   height     = sqrt(21,504 / 1.4)          = 123.9 um
   width      = 1.4 x 123.9                 = 173.5 um
   outline    = 175 x 125 um (21,875 um2)   -> 46.2% at the estimate

The outline is rounded up to the row height (0.27 um) and the site width
(0.054 um) by the floorplan script. The clock tree and repair cells bring the
placed figure to about 50 to 55%, and that figure is always reported beside
the 47%. The first synthesis corrects the cell area, and the outline is fixed
at RTL freeze, after the result cache size below is chosen.

At RTL freeze (commit 35b362f) the synthesized scan netlist held 81,804 cells
and 9,876 um2, so the same rule gives a core of 189.2 x 135.0 um (25,544 um2)
and a die of 191.4 x 137.2 um. Run 05 placed 129,928 cells, 63.5% of the core.
The estimate above was far too low, and the pending list carries the miss.
The fill stage later lost its clock gate (82,019 cells and 9,910 um2 in the
scan netlist), and the rule then gives a core of 189.6 x 135.0 um
(25,602 um2) and a die of 191.8 x 137.2 um, which run 08 used. Since
release 1.1 the floorplan script takes this core from its settings in place
of deriving it from the netlist, so that the outline stays frozen whatever
a later synthesis gives.

Floorplan
---------

Data flows from east to west. Writebacks enter on the east edge, pass the
write queues and the value banks, and leave as operands and retirements on
the west edge. The core is split into five vertical regions. The table gives
the positions that the floorplan script derives from the outline and its
settings, and the units that placement put in each region (layout picture
of run 10).

=========================  ===============  ==================================
region                     x (um)           contents as placed
=========================  ===============  ==================================
west band                  1.1 to 116.2     dispatch, rename with the
                                            destination macro at the top,
                                            ARF, status bits, result cache,
                                            operand crossbar and port
                                            registers, retirement
column A                   118.4 to 126.7   four operand copies, stacked
logic band                 128.9 to 149.9   write queues, bank arbitration
column B                   152.1 to 160.4   four retirement copies, stacked
east band                  162.6 to 190.7   writeback registers, write
                                            queues, credit logic, APB and
                                            core registers, fill bus channel
=========================  ===============  ==================================

Each column stacks four macros of 28 um on a 30.24 um pitch, from 8.6 to
127.4 um. The destination macro stands at the top of the west band (x 31.1,
y 108.0). Every macro is placed in R0, so its pins (all on its west edge, on
M4) face west. Column A faces the crossbar. Column B faces the logic band,
which writes it directly and reaches column A's pins over column A. Rows
stop 2.16 um short of a macro side, and half-density strips in front of the
macro pins leave room for the hold buffers that the macro inputs need (about
five an input).

The status bits and the result cache were planned in the logic band. The
placer pulled them into the west band, next to the crossbar and the
operand registers that read them, and filled the logic band with the write
queues. Timing and routing closed with that placement, so the regions were
not fenced.

The fill bus runs south to north in its own channel in the east band. The
``fill_in`` and ``fill_out`` pins sit over the same x range (163.6 to
187.6 um) on the vertical layers, and the 288 fill registers are fenced at
mid height in that range (y 60.5 to 75.6 um, sized at 30% density, because
their inverters and hold buffers join them there). There the bus crosses only the east-west writeback nets, which
use the other routing direction, and it stays out of the center, where the
ARF ports, the crossbar and the writeback broadcast meet.

========  ===================================================  ======
edge      ports, in order along the edge                       pins
========  ===================================================  ======
west      retirement at the bottom, then the operands with     752
          ``clk`` at mid height (y 68.6 um), then dispatch,
          and ``rst_n`` at the top end (y 135.2 um)
east      writeback lanes 0 to 3, then ``cred_return``         312
south     ``fill_in``                                          288
north     scan chains 0 to 14 with ``scan_en`` and             405
          ``test_mode`` among them, then ``pclk``,
          ``presetn`` and APB, chain 15, and ``fill_out``
          over ``fill_in``
========  ===================================================  ======

Inside each interface the pins go port by port, and inside a port lane by
lane with the bits of one lane together in bit order, so that a neighbour
who keeps the same order meets the block without crossings. The
west edge takes its 752 pins on M4 and M6 at two tracks apart, which uses
about 72 um of its 125 um.

Routing over the macro columns
------------------------------

Signals use M2 to M7 (M1 inside cells). M1 to M4 are blocked over a macro,
and M6 is the only horizontal signal layer left there, so every east-west net
crosses a column on M6. M6 has a pitch of 0.064 um, so a 118 um column has
118 / 0.064 = 1,843 tracks. The power via stacks over the columns (below)
take about 70 of them, leaving about 1,770.

Column A is the binding one, because everything that joins the logic band
to the west band crosses it. The count below assumes that the band merges
the result cache value, the queue forwarding value and the writeback snoop
into one registered 64-bit value per operand with a valid bit (the band
value), and that the write masks are tied at each macro.

==================================================  ==========  ==========
nets crossing                                       column A    column B
==================================================  ==========  ==========
operand copies, write data, address and enable      284
operand copies, read address and enable             28
retirement copies, read data                        256
retirement copies, read address and enable          28
band value and its valid bit, 8 operands            520
registered writebacks (value, tag, valid, code)                 308
source tags and flags from rename                   80
D2 selects, status and control                      about 110   about 40
total                                               about       about
                                                    1,310       350
share of the 1,770 free tracks                      74%         20%
==================================================  ==========  ==========

Without the band value, the cache values, the queue forwarding values and
the registered writebacks for the D3 wakeup cross separately, about 2,100
nets, which is more than the column's 1,843 tracks. The RTL must therefore
build the band value in D2 and D3 inside the band. The operand unit's capture
register for bank data stays in the west band beside the crossbar.

M6 power straps stop at the column edges, and M5 straps over the columns
carry the macro supplies.

Timing budget
-------------

The tightest case is a register-to-register path at the slow corner in
``func_aged``.

===============================================  ===========
item                                             ps
===============================================  ===========
period                                           1111
setup uncertainty                                -33
clock skew (tree target)                         -80
clock OCV (see below)                            -38
flop clock-to-output and setup, derated          -124
left for logic and wire, derated                 836
divided by 1.05 x 1.05                           758
===============================================  ===========

A register path therefore has about 760 ps of logic and wire at library
delay. The clock OCV item assumes that about 250 ps of the 350 ps insertion
lies below the last common buffer, and that the launch side counts 1.1025
times and the capture side 0.95 times, so 250 x (1.1025 - 0.95) = 38 ps.

The tightest paths are known before synthesis:

- the macro read (218 ps typical, 240 ps with the 10% derate) through the
  crossbar and the D3 choice into the ``opnd_*`` registers, about 95 um of
  wire from column A to the west edge,
- the D2 done-bit selects (256 to 1) and cache compares that feed the macro
  read address,
- the alias loop with its same-group overrides and retirement clears.

The aging derate takes up to 55 ps (5% of the period) from a full-length
path. The trial placement is accepted at the slow aged corner when no path
misses by more than 55 ps. Paths beyond that are fixed in the RTL before
routing, because the fixed operand latency and the alias loop leave no stage
to add.

Every port has a register next to its pin. Input and output delays count from
the mean clock arrival at the port registers, so each port register sees its
own skew against that mean.

====================  ========  =========  ===============================
port group            delay     inside     what must fit inside
                      (ps)      (ps)
====================  ========  =========  ===============================
``disp_*`` in         444       634        pin buffer, wire, setup
``disp_ready`` out    444       634        clock-to-output, wire, buffer
``opnd_*`` out        444       634        clock-to-output, wire, buffer
``ret_*`` out         500       578        clock-to-output, wire, buffer
``wb_*`` in           611       467        pin buffer, wire, setup at the
                                           east edge registers only
``cred_return`` out   611       467        clock-to-output, wire, buffer
``fill_in`` in        556       522        62 um of wire to the mid
                                           height fence, setup
``fill_out`` out      500       578        62 um of wire from the fence
``apb_*``             5000      4967       synchronizer side, relaxed
====================  ========  =========  ===============================

The inside share is the period less the external delay and the 33 ps
uncertainty. The writeback inputs arrive 611 ps into the cycle, so they feed
only the registers at the east edge.

Clock tree
----------

``clk`` enters the west edge at mid height. The trunk runs east from the pin
on M5 and M6 to a balanced set of taps, and the tree builder balances below
the taps on M1 to M4. A trunk net is a clock net above the last buffer level,
including the nets into the clock gates. No trunk segment runs below M5, and
the clock wire length is reported by layer to show it.

The trunk nets are routed first, on their own, with the router held to M5
and M6 (both the layers below and M7 closed) while every other net waits.
Each trunk then reaches its pins by a via stack from M5. Trunk wire below M5
counts as pin access, and the report lists it apart, in two shapes only:

- a stub of up to 1.5 um with an end within 0.5 um of a pin of its net, which
  is the landing of the via stack on the pin's access point (M2 to M4 at the
  pin, a few tracks of M2 and M3 to reach an access point on the cell's M1
  pin);
- a jog of up to 0.5 um between two vias, the offset between the cut grids
  of two layers in a stack.

Longer wire below M5 is a routed trunk segment. Closing only M7, the router
ran up to 3.2 um of M4 from an M5 track to a clock gate or repeater pin
(run 08); with the layers below closed as well, it uses via stacks.

Because the trunk nets switch every cycle over the block's 15 years at
100 C, they carry a non-default rule with twice the spacing on M5 and M6.
In an early plan, with M7 open and the trunks routed among the other nets,
the router took about 600 um of trunk to M7 under that rule. Held to M5 and
M6 in a pass of their own, the trunks route clean under it. Where a trunk
still drops below M5 to pass an obstacle (one net of 159 in run 10, a
1.3 um M4 jog beside an M6 strap), the pass routes that net again without
the rule. Detailed routing of all nets can still rip a trunk up and route it
again with a jog, which it did for one net in a trial of run 13. After each
full detailed route the flow therefore looks for trunks with wire off M5 and
M6 by the same measure as the report, routes them alone again, and lets the
router mend what that moved, for up to two rounds.

==================================  ==========
target                              value
==================================  ==========
insertion delay, slow aged corner   350 ps
skew                                80 ps
transition on clock nets            60 ps
clock gates (kit ICG, wrapped)      about 20
gate stages to every leaf           1
==================================  ==========

The sinks are about 10,000 flops and the 18 clock pins of the nine macros.
The macro clock pins hang on the register tree, next to their own port
registers, so that the macros are not clocked early. Gating is coarse (ARF
write ports, queue and cache entry groups), and ungated groups pass through an enabled gate of the
same cell, so every leaf sits behind the same depth. With about 25 sinks a
leaf buffer at 60 ps, the tree has about 400 leaf buffers and three or four
trunk levels, which fits the 350 ps target.

``pclk`` enters the north edge with APB and clocks about 150 flops in the east
band. Scan shift runs both clocks at 10 ns.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails on every row (0.27 um), M5 straps over the rows
and the macros, M6 straps over the rows only, and M8 and M9 as the main mesh.
The macros' supply pins are M4 stripes, which the M5 straps over them reach
directly.

The package feeds the block through bumps in a 40 um checkerboard, VDD and
VSS alternating every 20 um along a row and from row to row. Each bump has a
16 um pad that lands on the M9 straps of its rail under it, along the pad's
whole height. The M9 straps are 2 um wide at a 10 um pitch, a quarter of the
bump pitch, so every pad of either rail covers two straps of its rail. The
finishing stage writes these contacts, a point every 2 um of each covered
strap, as the feed points of the drop analysis and of sign-off.

The first power estimate was 27 mW for the macros (9 x 3 mW) and about
30 mW for the logic at 900 MHz, about 90 mA at 0.63 V. The workload's
activity has replaced it (below).

The limit is 3% on each rail (VDD and VSS), measured from the block's M9
pins. The budget below takes 3% of the slow corner's 0.63 V, 18.9 mV. Sign-off
and the flow's own check measure at 0.7 V, where the current is highest, and
allow 21 mV. The SoC grid's own drop to those pins comes on
top, and it is the SoC's share, not the block's.

==========================================  ============
segment, each rail                          budget (mV)
==========================================  ============
M8 and M9 mesh from the pins                3
M5 and M6 straps over the rows              5
M1 and M2 rails between M5 straps           7
reserve                                     3.9
cell path total                             18.9
M5 straps over a macro, between stacks      4
==========================================  ============

A macro draws 3 mW / 0.63 V = 4.8 mA, and a column of four draws 19 mA.
Because the M6 straps stop at the columns, the M5 straps over a column must
be tied to the M8 straps by via stacks over the column itself. An M5 strap of
0.12 um has about 3.9 ohm/um (the kit's 19.3 ohm/um at 0.024 um), so with
four straps a rail over a macro:

.. code-block:: text

   fed only at the column ends:  19 mA x (3.9 x 118 / 4) / 8   = 274 mV
   fed in the macro gaps:        4.8 mA x (3.9 x 30 / 4) / 8   =  17 mV
   stacks every 10 um:           1.7 mA x (3.9 x 10 / 4) / 8   =   2 mV

M8 straps therefore cross each column at 10 um or less for each rail, with a
via stack to every M5 strap under them. Each stack row costs about three M6
tracks, which is the 70 tracks taken in the crossing count above. The kit
gives M8 and M9 no resistance, so their share is a margin for the vias.

On the workload, sign-off finds 8 mW for each macro (its Liberty power and
the 3 mW that sign-off adds), 11.4 mA at the 0.7 V of its drop analysis. The
macros draw 72 of the block's 108 mW and set the worst drop, because each
macro's M4 stripes reach the grid only through the M5 straps over it. With
straps of 0.504 um the destination macro, at the top of the west band and
20 um above the last row of bumps, dropped 19.9 mV (2.84%) in run 08. The
straps over the macros are now 1.5 um wide. Their stacks keep four rows of
cuts, so the M6 tracks across the columns stay as free as before, and five
columns, because an M7 pad may be at most 0.64 um wide (M7.W.2). With the
macros alone the flow's analysis then drops 13.4 mV in place of 20 mV, and
sign-off reads 2.17% on VDD and 2.04% on VSS on the layout of run 12. The
flow's own drop check gives every macro the same 8 mW.

The grid goes without three VDD stacks from M6 to M9 that the grid
generator lists as obstructed (``2_power_failed_vias.rpt``), at x 122.4,
152.4 and 162.4 um and y 4.0 um. Below the two macro columns it lays two
short M6 VDD pieces (y 4.02 to 4.59 um, x 116.2 to 129.3 um and 150.8 to
163.9 um), and both lie under the southmost M8 strap, which is VSS (y 2.78
to 4.78 um). A stack from them to the M9 VDD straps would cut through that
strap, so none can be placed there without moving the M8 pattern, which
every other stack of the block is aligned to. The two pieces take VDD from
the M5 straps that cross them and from the rails, the grid check finds every
pin connected, and the drop analysis includes them as they are.

Spare cells
-----------

From release 1.2 the base layers carry spare gates, so that a small
functional fix can be made by metal alone. The gates are those that such
fixes most often need: inverters and buffers of two strengths for slew and
hold, two-input NAND and NOR for single terms, AOI22 and OAI22 for a mux or
a two-term sum, four-input NAND and NOR for wide compares and decodes, and an
XOR2 for a count or a parity. A group holds one of each and one TIEHI and one
TIELO cell.

================================  ==============================================
cell (all LVT)                    serves
================================  ==============================================
``INVx1``, ``INVx4``              an inversion, a weak or a strong one
``BUFx2``, ``BUFx6f``             hold delay, a slow net split or driven
``NAND2xp5``, ``NOR2xp33``        one new term
``AOI22xp5``, ``OAI22xp5``        a mux or a two-term sum, or a NAND2 or NOR2
                                  with one pair tied
``NAND4xp25``, ``NOR4xp25``       a decode or compare of up to four bits, or an
                                  inverter with three inputs tied
``XOR2xp5``                       a count bit or a parity
``TIEHIx1``, ``TIELOx1``          the group's tie values
================================  ==============================================

Every spare input is tied, the NOR and OAI inputs to the group's TIEHI and
all others to its TIELO, so that half the outputs rest high and half low.
Every spare output is open. There is no spare flip-flop: a tied flop would
stop the scan stitching and the tree builder, and a change that needs a
register takes new base layers. The structure check of sign-off does not
report tied inputs or open outputs of a cell, so no allowance names the
spares. The list of spares is ``4_place_spares.txt``, which placement
writes, and the spare report holds the layout to it.

Placement puts the groups on a grid before global placement, each group in
one row with a site between cells, outside the macros with their 2.16 um
halos, the pin strips and the fill fence. A group that finds no free row
within 4 um of its grid point is left out. The cells are fixed and held, so
buffer removal, the threshold swap, repair, the clock tree and the timing
ECO neither move, resize, swap nor use them. They are combinational, so no
scan chain or clock net reaches them.

The grid is densest over the conflict counters of ``u_csr``, where the 128
counter flops stand in an 11 x 16 um patch at the north of the logic band.
Elsewhere it follows the registers: the west band holds most of them, at 150
to 340 flops per 400 um2 in the layout of release 1.1.

============  =====================  =============  ======
region        box (um)               pitch (um)     groups
============  =====================  =============  ======
``csr``       128.9-149.9 x 108-136  10.5 x 13.9    4
logic band    128.9-149.9 x 1-108    21 x 35.6      3
east band     162.6-190.7 x 1-136    28 x 44.9      2
west band     1.1-116.2 x 1-136      23 x 22.5      29
============  =====================  =============  ======

The east band loses its middle point to the fill fence, and the west band
one point to the destination macro, so the layout has 38 groups of 13 cells,
494 cells with the ties. The plan allows 500, within the ceiling of 98,000
placed cells.

Margin for a metal change
-------------------------

A metal-only change cannot resize a cell, and routing its nets again can
move nearby wires. Release 1.2 therefore closes with more margin than
release 1.1 (+5.4 ps of hold at the fast aged corner, 95.7 ps of data
transition) on two figures:

- hold at least +8 ps at the fast aged corner. A block's hold inside a flat
  SoC timing run reads 4 to 6 ps lower than alone, and a changed net can
  lose a few picoseconds more, so +8 ps leaves the SoC a positive margin
  after both. The timing ECO pads hold to 9 ps under each sign-off mode, at
  the ends under 9 ps only.
- highest data transition at most 93 ps at the slow corner. Such a net can
  then grow by about 7% before it reaches the 100 ps limit. The timing ECO
  sizes up in place, or moves to the SLVT twin, the drivers of data nets
  over 92 ps. Two drivers already at their largest size stay just over it.

Both cost cells: the hold padding about 120 buffers, the sizing none.

Release 1.3 change
------------------

Release 1.3 changes ``CONFLICT[b]``: any access returns the count and
restarts the counter from the same cycle's event. In the gate netlist of
release 1.2 this is, for each bank, the write term of the clear decode and
the low bit's load on a clear:

- The write bit enters the clear decode through one OR2 of the
  complements of the strobe and the write bit, whose readers reach both the
  counters and ``STATUS``. The readers that reach only the counters move to the strobe's
  complement, which drops the write term for them and needs no gate.
- The low bit's new next state is ``old | (seen & clear & ~reset)``, where
  ``old`` is the old next state and ``seen`` the bank's event register, so
  the term is 1 only in a clearing cycle with an event. The netlist gives
  ``seen`` and ``clear | reset`` only as complements, at the inputs of the
  AND2 that keeps the low bit, so one spare slot builds the term and the OR
  from them: the NOR4, NOR2 and INVx1 of a group, or its AOI22, INVx4,
  NAND4 and OAI22, so one group serves two banks.

The ECO stage assigns the four banks to slots of the four ``csr`` groups so
that the longest way from the old low-bit gate through the slot to the
register is as short as it can be. Its report lists every net cut, every
spare used with its distance to each cell it joins, and the wire added.

Release 2.0: the 1 GHz speed grade
----------------------------------

Release 2.0 is one new layout that signs off at 1 GHz (1000 ps) and at
900 MHz on the same graded corner, with release 1.3's function in its
sources. The outline, macro places, pins and pin order are release 1.2's,
and every port keeps release 1.3's cycle timing, so the SoC drops it in.
The port budgets keep their share of the period, and uncertainty, skew,
insertion and transition limits stay as they are.

===============================================  ===========  ===========
item                                             900 MHz      1 GHz
===============================================  ===========  ===========
period                                           1111         1000
setup uncertainty                                -33          -33
clock skew (tree target)                         -80          -80
clock OCV                                        -38          -38
flop clock-to-output and setup, derated          -124         -124
left for logic and wire, derated                 836          725
divided by 1.05 x 1.05                           758          658
===============================================  ===========  ===========

A register path loses about 100 ps of logic and wire at library delay.
Release 1.2 closed with +106.5 ps at 1111 ps, so its worst internal path
would miss by about 5 ps at 1000 ps. On release 1.2's layout the open timer
reads -4.5 ps at 1000 ps in ``func_aged`` at SS. The time comes from the
layout, since the RTL is frozen and no port may gain a stage: sizing,
thresholds (SLVT up to 25 % of the cells), useful skew within the 80 ps
limit, and placement. The port paths have room: sign-off's worst output at
1111 ps, the credit return, has +250 ps, and at 1 GHz the period loses
111 ps while the output budget shrinks by 61 ps.

The SoC balances its tree to release 1.3's clock latency, so the mean clock
arrival at the port registers stays within 5 ps of release 1.3's at SS and
at FF. A later arrival takes hold from every input at FF, where the minimum
input delay is 0. Hold keeps at least +9 ps at FF aged, and the highest data
transition at most 93 ps, as in release 1.2, so a later metal change has
the same room. The placed count stays at or below 98,000 with release 1.2's
38 spare groups, placed afresh and unused. Each macro is taken at 3.34 mW,
the 900 MHz figure scaled with frequency.

Result cache size
-----------------

``RESULT_CACHE_ENTRIES`` is planned at 8 and may be set from 4 to 16. It only
changes how many bank reads a group needs, never the throughput without bank
conflicts. It is used to bring the placed cell count nearest 49,000. One
entry costs about 750 cells, so the range moves the count by about -3,000 to
+6,000 from the planned 8 entries.

1. Synthesize the scan netlist at 4, 8 and 16 entries, and take the cost of
   one entry from the slope.
2. Add the growth from synthesis to placement, measured at the first trial
   placement (5,000 to 9,000 cells until then).
3. Choose the entry count from 4 to 16 whose predicted placed count is
   nearest 49,000. If two are equally near, take the larger.
4. Freeze the outline at 47% with that count, at RTL freeze.

Verification
------------

The specification and a reference model come before the RTL, and the
self-checking testbench is written from the specification by someone other
than the RTL's author.

========================================  ===================================
check                                     what it shows
========================================  ===================================
sustained workload, no bank conflicts     ``FIGURE dispatch_ops_per_cycle``
                                          and ``FIGURE retire_ops_per_cycle``
                                          at 4.0 over a steady window, and
                                          the activity for power
random traffic                            bank conflicts of two to four reads,
                                          full ROB, queue back-pressure,
                                          flushes, exceptions, invalid slots
                                          and APB, every value checked
resets                                    each reset alone in mid-traffic,
                                          and an access in the first cycle
                                          after it ends
the bench at 4, 8 and 16 cache lines      every run passes with the model
(``make bench-cache``)                    sized from the block's own cache
scan shift simulation                     every chain flushed end to end
four-state simulation                     no unknown control output after
                                          reset
trial placement                           aged timing within 55 ps,
                                          congestion over column A,
                                          utilization by region
first clock tree                          skew, insertion, gate depth, clock
                                          wire per layer
sign-off                                  timing in every mode fresh and
                                          aged, hold at the fast corner fresh
                                          and aged, IR drop, DRC and LVS,
                                          the committed views equal to a
                                          rebuild
timing models (``make check-models``)     each Liberty model within 3 ps of
                                          the block, port group by port group
========================================  ===================================

CI holds the placed design to this plan (utilization, keep-outs, pin sides,
macro orientation, scan chains, routing layers). The block has no memory or
link protocol as its main job, so no protocol model is written.
