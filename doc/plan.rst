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

Release 2.1: the compact derivative
-----------------------------------

The derivative is a second layout of release 2.0 on a die 14.4% smaller,
with release 2.0's function, ports, pin order and cycle timing. It signs off
at 1 GHz and at 900 MHz like release 2.0, but its clock latency is its own.
It has no reference arrival, and the tree keeps the root that the tree
builder gives it, with no ECO root swap. You build it by giving
``LAYOUT=yampa_rob_c`` to a layout target.

The outline keeps release 1.x's rule at 55% in place of 47%, on release
2.0's synthesized scan netlist (82,224 cells of 9,929.4 um2, each flop at its
scan twin's size) and its nine macros (2,106.7 um2). The core is 1.4 wide to
1 tall and stands 1.08 um inside the die on every side.

.. code-block:: text

   core area  = (9,929.4 + 2,106.7) / 0.55      = 21,883 um2
   height     = sqrt(21,883 / 1.4)              = 125.02 um
   width      = 1.4 x 125.02                    = 175.03 um
   core       = 463 rows x 3,241 sites          = 175.014 x 125.01 um, 55.01%
   die        = 177.174 x 127.17 um             = 22,531.2 um2

Both sides are rounded down to the row and the site, so the die stays within
its goal of 22,540 um2 (release 2.0: 191.808 x 137.16 um, 26,308.4 um2). The
floorplan log prints ``die 177.174 x 127.170 um (1.393 to 1), core 175.014 x
125.010 um, utilization 55.01 %``.

Each column keeps four macros on release 2.0's 30.24 um pitch, 118.72 um in
all, so column A keeps the height that its crossing count rests on. Centred
in the core (y 1.08 to 126.09 um) it would start at 4.225 um, but macro
origins sit on a 2.16 um grid, which the rows (0.27 um) and the M4 and M5
tracks (0.048 um) share. Rounding down gives 2.16 um, which leaves 1.08 um
below the column, less than its 2.16 um halo, and 5.21 um above. The
derivative's settings take the next grid point, 4.32 um, with 3.24 um below
the column and 3.05 um above. The x origins sit on a 0.432 um grid, and the
M5 straps keep their 4.32 um pitch, so each macro still has two of them.

=========================  ==================  ==================
macro origin (x, y in um)  release 2.0         the derivative
=========================  ==================  ==================
column A, operand banks    118.368, 8.64       115.776, 4.32
column B, retirement       152.064, 8.64       147.312, 4.32
destination macro          31.104, 108.0       31.104, 97.2
=========================  ==================  ==================

The derivative is 14.634 um narrower. The first derivation kept the logic
band's 25.056 um and took 8.64 um from the west band and 6 um from the east
band, but the first placement trial showed that the west band cannot hold
its cells at 108.65 um (run 21). They fill 81.4% of its rows at release
2.0's distribution, trials 1 and 2 spilled 750 to 1,000 um2 of them across
column A, and global routing overflowed around the column A macros (up to
146%). The east band, 10.2% full in release 2.0, holds little beyond the
fill channel, and the logic band, 51.2% full in release 2.0, less than
the plan assumed. The width now comes mostly from the east band, 9.82 um,
with 2.16 um from the logic band and 2.59 um from the west band. As placed,
the west band is 114.70 um, the logic band 23.18 um and the east band
20.42 um (the settings give 23.0 and 20.352 um, and the columns round down
to the 0.432 um grid).

The east band must still hold the fill channel. ``fill_in`` and ``fill_out``
each have 288 pins, alternating between M5 and M7 at the same x bit for bit,
and M7 needs two tracks (0.128 um) between pins on one layer. The 287 steps
of a side need at least 287 x 0.128 / 2 = 18.37 um, so the channel must be
at least 18.4 um. It is 18.6 um, which puts the M7 pins 0.1296 um apart. The
288 fill flops keep release 2.0's 30% density in a fence of 18.6 x 18.9 um
at (156.62, 54.00) um. Its west 1.2 um lies in column B's halo, where no
row runs, so the flops stand at about 32% in the rows it covers.

Column A's crossing count by function (about 1,310 nets) is unchanged, and
so are its 118.72 / 0.064 = 1,855 M6 tracks. ``make flow-script
SCRIPT=report_column_crossings`` finds 1,573 of them free of grid shapes,
fewer than the 1,770 estimated above, because it counts the via stack pads
over the column too. It also counts the nets with placed pins both west and
east of column A: 1,060 in release 2.0, and from 1,251 to 1,922 in the
derivative's trials (run 21). The accepted trial 11 crosses with 1,532 nets,
fewer than the column's free tracks.

Every edge keeps release 2.0's pin order, and each layer is spaced at its
own pitch. West and east pins spread from 2 um inside the die's top to 2 um
inside its bottom, which gives the 751 west M4 pins 0.164 um each against
the 0.096 um of two tracks. At mid height ``clk`` would stand one pin above
its place in release 2.0's order, so the derivative's settings name the two
operand pins that it stands between, and it takes the M6 track nearest
their midpoint, y 63.504 um.

=====  ====================================  =====  ======================
edge   ports                                 pins   layers
=====  ====================================  =====  ======================
west   retirement, operands, ``clk``,        752    M4, with ``clk`` on M6
       dispatch, ``rst_n``                          at mid height
east   writeback lanes, ``cred_return``      312    M4
north  scan, APB, chain 15, ``fill_out``     405    261 on M5, 144 on M7
south  ``fill_in``                           288    144 on M5, 144 on M7
=====  ====================================  =====  ======================

APB and chain 15 stand on M5 at six tracks just west of the channel, and the
15 core chains' scan pins over their stripes. The pin placement refuses a
13.8 um channel with ``M7 pins stand 0.0962 um apart, under two tracks
(0.1280 um)`` (``make check-pin-pitch-fails``). ``make check-pin-sequence``
holds the pins to release 2.0's sequence, and fails on two swapped ports
(``make check-pin-sequence-fails``).

The cells are planned by band before placement, from release 2.0's cells
after placement repair. ``make flow-script SCRIPT=report_band_fill`` gives
the fill of a placement by band, here trial 11's after placement repair.

=============  ==========  =========  =============  ==============  ========
band           width (um)  rows       release 2.0's  fill at 2.0's   trial 11
                           (um2)      cells (um2)    distribution    fill
=============  ==========  =========  =============  ==============  ========
west           114.70      13,696.6   10,533.7       76.9%           79.7%
logic          23.18       2,373.5    1,482.7        62.5%           49.8%
east           20.42       2,290.5    392.3          17.1%           18.0%
column strips              67.7       42.5           62.8%           63.8%
all                        18,428.2   12,451.2       67.6%           68.1%
=============  ==========  =========  =============  ==============  ========

A trial is accepted when no band fills more than 80% of its rows after
placement repair and global routing has no overflow. The west band's 76.9%
leaves little room for repair's buffers, so a little of its surplus must
cross column A, but uncapped it crossed in bulk. Partial blockages therefore
cap the logic band at 60% and the east band outside the fill fence at 25%
during global placement, and are removed with the pin strips after it. At
release 2.0's density of 0.78 the west band still filled 81.0% and 80.8%
(trials 3 and 4), at 0.74 it filled 80.01%, and at 0.70 it filled 79.2%.
Lower densities cost cells, though. Placement repair lengthens the nets it
spreads, and at 0.70 to 0.72 it put in 660 to 1,165 more buffers than in
release 2.0, which took the final count over the ceiling (98,068 to
98,155). At 0.74 the count fitted (97,676), but the crossing nets rose to
1,612 and the ECO's new routes over column A left 14 to 19 data pins over
100 ps. Trials 10 and 11 therefore take 2 um from the logic band for the
west band and place at 0.76. Trial 11, the accepted one, fills 79.7% of the
west band with no overflow (5,635 gcell edges over the adjusted capacity,
all with free tracks).

The derivative's settings take a global placement density of 0.76
(release 2.0: 0.78), a scan placement density of 0.65 (0.6) and no padding.
The repair utilization limit of 76% (72%) counts the core with the macros.
Trial 11 placed 12,552.1 um2 of cells and taps, 67.0% of the core with the
macros, so 76% leaves about 2,000 um2 for the clock tree, hold repair and
the timing ECO.

The grid keeps release 2.0's strap widths and pitches (M5 4.32, M6 10.8, M8
10.8 and M9 10.0 um). The bumps stay a 40 um checkerboard centred on the
block, so their rows and columns move with the smaller die, and only the M9
offset follows them, from 7.32 to 5.0 um. Each 16 um pad then still lands
2.5 um and 7.5 um from two straps of its rail.

===============================  ======================  ========================
item                             release 2.0             the derivative
===============================  ======================  ========================
bump rows (y in um)              28.58, 68.58, 108.58    23.585, 63.585, 103.585
bump columns (x in um)           9, from 15.904          8, from 18.587
VDD and VSS bumps                14 and 13               12 and 12
worst macro to a VDD, VSS bump   23.6, 24.5 um           19.6, 24.2 um
drop at 1 GHz, VDD and VSS       2.40%, 2.30% (run 20)   at most 2.8%, 2.5%
drop at 900 MHz, VDD and VSS     2.16%, 2.07% (run 20)   at most 2.5%, 2.2%
===============================  ======================  ========================

The macros draw about two thirds of the power and set the worst drop. Fewer
bumps raise each bump's share of the current by up to 17% on VDD and 8% on
VSS, while no macro is farther from its bumps than in release 2.0. The
derivative's figures are release 2.0's scaled by those shares, and they are
estimates within the 3% limit until sign-off measures them with 3.34 mW a
macro at 1 GHz and 3 mW at 900 MHz.

Release 1.2's 38 spare groups (494 cells) are placed afresh before global
placement and stay unused. The west band is split around the destination
macro and its pin strip, and the fill fence, which takes no group, has one
just below and one just above it.

=================  =========================  ============  ======
region             box (um)                   pitch (um)    groups
=================  =========================  ============  ======
``west_south``     1.1-115.6 x 1.1-94.8       19.1 x 31.2   18
``west_corner``    1.1-23.5 x 94.8-126.0                    1
``west_north``     41.6-115.6 x 94.8-126.0    18.5 x 31.2   4
``csr``            126.3-145.1 x 98.1-126.0   9.4 x 13.9    4
``logic_band``     126.3-145.1 x 0.0-98.1     18.8 x 19.6   5
``east_south``     157.9-176.1 x 0.0-51.9                   2
``fence_south``    157.9-176.1 x 51.9-53.4                  1
``fence_north``    157.9-176.1 x 73.0-74.5                  1
``east_north``     157.9-176.1 x 74.5-126.0                 2
=================  =========================  ============  ======

Most grid cells are about 18 x 31 um, so a register lies within about 18 um
of a group centre, and the rows under and over the macro columns, near
20 um, are the tightest. ``make check-spare-distance`` holds the
derivative's final layout to 20 um in ``make signoff``. On the released
layout the farthest of the 10,541 registers is 19.44 um from a group
centre, a write queue register, and 90% are within 15.1 um
(run 22). With the four groups nearest the core centre taken out, the
check fails (``make check-spare-distance-fails``). The check applies to the derivative alone,
because release 2.0's grid was not laid out to it. On release 2.0's final
layout 445 of the 10,541 registers lie over 20 um from a group, worst
46.37 um, most of them fill and writeback registers.
