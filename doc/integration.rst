Yampa-ROB integration
=====================

Yampa-ROB is a flat hard block of 191.8 x 137.2 um (release 2.0), or of
177.2 x 127.2 um as the compact derivative of release 2.1, that you place
once for every application core, twelve times in the SoC. It sits between the core's dispatch and issue logic on its west side,
the execution units' writeback buses on its east side, and the load-store
unit's L2 fill bus, which passes through it from south to north. The port
behaviour is specified in the Yampa-ROB interface page, and the floorplan and
budgets in the Yampa-ROB plan.

Edges and pins
--------------

==========  ===========================================================
edge        interfaces
==========  ===========================================================
west        ``clk``, ``rst_n``, dispatch, operands, retirement
east        writeback, ``cred_return``
south       ``fill_in``
north       ``fill_out``, APB with ``pclk`` and ``presetn``, test
==========  ===========================================================

Along each edge the pins are grouped by interface, inside an interface port
by port, and inside a port lane by lane with the bits of one lane together
in bit order. On the west edge retirement is at the bottom, the operands
with ``clk`` (y 68.6 um, on M6) in the middle, dispatch above them, and
``rst_n`` at the top end. On the east edge the writeback lanes go 0 to 3,
followed by the credits. The north edge carries the scan chains, with
``scan_en`` and ``test_mode`` among them, then ``pclk``, ``presetn`` and APB,
then ``fill_out``. ``fill_out`` sits directly over ``fill_in`` (x 163.6 to
187.6 um), so the fill bus can run straight through the block. You should
order your own pins to match, so that no lane crosses another between the
blocks.

The pin order file (``yampa_rob_pins.csv``, built by ``make pins``) gives
one line for each of the 1,757 signal pins:

============  ====================================================
column        contents
============  ====================================================
edge          ``west``, ``east``, ``north`` or ``south``
order         position along the edge from 0, from the south end on
              the west and east edges and from the west end on the
              north and south edges
position_um   pin centre along the edge (y on west and east, x on
              north and south)
layer         pin layer (M4 on west and east, M5 and M7 on north
              and south, M6 for ``clk``)
interface     ``core``, ``dispatch``, ``operands``, ``retirement``,
              ``writeback``, ``credits``, ``fill``, ``apb``, ``test``
lane          slot, operand, bus, bank or chain, empty for ports
              without lanes
port          port and bit
x_um, y_um    pin centre
============  ====================================================

Signals use M2 to M7 and the power mesh uses M8 and M9, so the abstract blocks
every layer over the core, and no SoC routing passes over the block. Supply
pins (``VDD``, ``VSS``) are on M9.

Clocks and resets
-----------------

=============  ================  ==============================================
clock          period            notes
=============  ================  ==============================================
``clk``        1000 or 1111 ps   core clock, 1 GHz or 900 MHz by speed grade;
                                 10 ns in scan shift
``pclk``       10 ns             APB clock, asynchronous to ``clk``
=============  ================  ==============================================

From release 2.0 on, one layout serves both speed grades: it is signed off
at 1 GHz against the 1 GHz limits and at 900 MHz against release 1.x's. You
take the same views at either grade.

The block's own tree takes ``clk`` from its pin to 10,541 flops and the 18
macro clock pins. The Liberty models carry its latency as clock tree arcs at
library delay (release 2.0, run 20):

===========  =====================  ===================
corner       ``clk`` (ps)           ``pclk`` (ps)
===========  =====================  ===================
slow         216 to 256             46 to 53
fast         126 to 154             28 to 31
===========  =====================  ===================

At the fast corner the largest ``clk`` figure is at a macro clock pin. The
port delays count from the clock arrival at the port register nearest the
mean arrival of the block's registers, so you balance your tree to the
block's ``clk`` pin using the model's latency, and the port budgets below
then hold as stated.

``rst_n`` and ``presetn`` are active low and may assert asynchronously. Each
is synchronized inside the block by two registers. The block bounds each
reset's path from its pin to its synchronizer at one period of its own clock
(1000 or 1111 ps, and 10 ns), and uses 130 ps of ``rst_n``'s bound and 57 ps
of ``presetn``'s at the slow aged corner (run 20, the router's timer). The models give the two
pins their capacitance and no timing arc, so you time them as asynchronous
inputs in your own reset tree. Hold ``rst_n`` low for at least four
``clk`` cycles. Either reset may come alone, in mid-traffic, and the interface
page states what each one clears and how APB accesses end around it, in
``pclk`` edges; hold ``presetn`` low for at least three ``pclk`` cycles.
While the core is in reset, ``disp_ready`` is low and writebacks are
ignored. In scan, ``test_mode`` makes both resets follow their
pins, and ``scan_en`` enables every clock gate. There are 16 chains, 15 on
``clk`` and chain 15 on ``pclk``.

Obligations on the neighbours
-----------------------------

The block's flush and credit rules hold only if the issue scheduler and the
load-store unit keep these rules.

- After ``ret_flush`` in cycle ``F``, no writeback of a discarded operation
  may appear on ``wb_*`` later than cycle ``F + FLUSH_WB_BOUND``, with
  ``FLUSH_WB_BOUND`` = 16. This is a design constant, not a register, so your
  kill logic must meet it in every case, including a load that is waiting on
  the L2.
- Every dispatched operation that no flush discards gets exactly one
  writeback, including those whose destination is unused. A discarded one
  gets one writeback or none.
- Each bank has eight credits after reset. You spend one credit of bank
  ``t % 4`` for each writeback of tag ``t``, and never present a writeback
  without one. ``cred_return[b]`` gives back one credit a pulse, at most one a
  cycle and never earlier than three cycles after the writeback. A reset of
  the core domain restores all eight credits a bank, so your counters must
  reset with ``rst_n``.
- A credit spent on an operation that ``ret_flush`` kills before it writes
  back is yours to restore, since no writeback and no ``cred_return`` will
  come for it. A killed operation whose writeback still appears gets its
  credit back on ``cred_return`` only, and must not be restored as well.
- ``fill_out`` equals ``fill_in`` exactly one cycle later, all 288 bits. The
  block registers the data every cycle and gives no bit of the bus a meaning.

Port budgets
------------

The budgets are the delays outside the block, from the mean clock arrival at
its port registers. Your side must meet them at the slow aged corner. Each
keeps the same fraction of the period at both speed grades, since the
neighbours that drive and take these ports run on the same clock.

=====================  ===========  ========  ========  ========
ports                  direction    share     900 MHz   1 GHz
=====================  ===========  ========  ========  ========
``disp_*``             in           40 %      444 ps    400 ps
``disp_ready``         out          40 %      444 ps    400 ps
``opnd_*``             out          40 %      444 ps    400 ps
``ret_*``              out          45 %      500 ps    450 ps
``wb_*``               in           55 %      611 ps    550 ps
``cred_return``        out          55 %      611 ps    550 ps
``fill_in``            in           50 %      556 ps    500 ps
``fill_out``           out          45 %      500 ps    450 ps
``apb_*``              in and out   50 %      5 ns      5 ns
=====================  ===========  ========  ========  ========

Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver and every
output with a 5 fF load. The minimum delay is 0 on every port. Every input
pin drives one ``BUFx4_ASAP7_75t_L`` of the block, so that your driver sees
one small load. An output that the block also reads inside has a
``BUFx4_ASAP7_75t_L`` of its own at the pin, so that your load on it does not
slow the block's internal paths, which the timing models could not show.
Every other output is driven by its register or last gate, sized for the
5 fF load.

Hold inside the block
---------------------

The block meets hold inside it with +9.1 ps at the fast aged corner
(``func_aged`` at FF, release 2.0 in run 20, as in release 1.2), the smallest
slack of any of its paths in any mode and at either speed grade, since hold
does not depend on the period. It closes with that margin, above the +5.4 ps of release 1.1, so that
a later metal-only change and the SoC's own timing still leave it positive.
When you time the twelve instances flat, from the SoC's clock pin of each
instance through the block's own tree, hold inside a block can read a few
ps lower than the block alone, since the clock then reaches each
instance's pin through the SoC's tree and not from the block's own
constraints. To see
it, run flat timing at the fast aged corner with the block's routed netlist
(``make netlist``) for every instance and each instance's SPEF (``make
spef``, read with ``read_spef -path`` for each instance), and report hold on
the paths that start and end inside the instances. The Liberty models cannot
show it, since they carry hold only at the ports.

Supply
------

``VDD`` and ``VSS`` are M9 straps, 2 um wide at a 10 um pitch, alternating
every 5 um. The drop analysis of the block, in the flow and at sign-off,
assumes that the package feeds it through bumps in a 40 um checkerboard
centred on the block, the rails alternating every 20 um along a row and from
row to row, each bump with a 16 um square pad that lands on the M9 straps of
its rail under it along the pad's whole height. Each pad covers two straps
of its rail, and the analysis feeds them at a point every 2 um over the pad
(432 points). Your grid and bumps must give at least that feed, or the
block's drop figures no longer hold: VDD 2.40 % and VSS 2.30 % of the 3 %
limit at 1 GHz, and 2.16 % and 2.07 % at 900 MHz, at the typical corner in
run 20. The SoC grid's own drop to the block's
pins comes on top.

Hand-off views
--------------

``make handoff`` builds every view from the final routed database into
``build/handoff``, and each view also has its own target. The LEF, the four
Liberty models and the pin order are kept in the repository under ``views/``
(``make views-update`` copies them there), and sign-off proves them equal to
a fresh build. The GDS, netlist, SPEF and constraints are built, never
committed.

=========  ===================  ===========================================
view       target               files in ``build/handoff``
=========  ===================  ===========================================
GDS        ``make gds``         ``yampa_rob.gds``, merged with the kit's
                                cells; the macros stay the kit's abstract
                                models
LEF        ``make lef``         ``yampa_rob.lef``: outline, every signal
                                pin on its edge and layer, obstructions on
                                M1 to M9, ``VDD`` and ``VSS`` on M9
Liberty    ``make liberty``     ``yampa_rob_func_slow.lib``,
                                ``yampa_rob_func_aged_slow.lib``,
                                ``yampa_rob_func_fast.lib``,
                                ``yampa_rob_func_aged_fast.lib``
netlist    ``make netlist``     ``yampa_rob.v``: routed and scan-stitched,
                                without fill and tap cells, the macros as
                                instances without a body
SPEF       ``make spef``        ``yampa_rob.spef``: the one extraction
                                corner of the kit's rules, which sign-off
                                reads at every corner
SDC        ``make sdc``         ``yampa_rob_MODE_CORNER.sdc`` for ``func``,
                                ``func_aged``, ``shift`` and
                                ``shift_aged`` at ``slow`` and ``fast``
pin order  ``make pins``        ``yampa_rob_pins.csv``
=========  ===================  ===========================================

Each Liberty model is written in a session of its own with one corner's
libraries loaded, from the mode's constraints and the final layout's
parasitics, without a driving cell on the clock pins. Setup, hold and the
minimum period carry the mode's derates, including the 5 % aging derate of
``func_aged``. The clock-to-output and clock tree arcs are at library delay
in all four models, so you apply your own derates to them as to any cell.
``make check-models`` times the block at each model's corner and mode and
compares it with the model, port group by port group, within 3 ps. The
tolerance covers the ideal input ramp that a model assumes where the block
is timed through a ``BUFx4_ASAP7_75t_L`` on each input. In run 20 every port
group of every model agreed with the block within 0.86 ps, under the
constraints of both speed grades. The models do not depend on the period:
written from the 1 GHz constraints they equal the 900 MHz ones byte for
byte, so one set serves both grades. A model cannot
tie an input's setup to the load on another pin, so no output net of the
block has a reader inside besides the buffer to its pin.

The SDC files are each mode's constraints read on the routed block and
written out again, so they need none of the project's constraint scripts.
``make sdc`` writes the 900 MHz grade's, and ``make sdc
HANDOFF_CONSTRAINTS=constraints/yampa_rob_1g HANDOFF_DIR=build/handoff_1g``
the 1 GHz grade's, which differ in the period and the port budgets alone
(``cred_return``, for example, has 550 ps instead of 611 ps).
Times are in ps and loads in fF. Each port delay names the register that it
counts from.

Release 2.0
-----------

Release 2.0 is a new layout in all layers that you take at 1 GHz or at
900 MHz, as a drop-in for release 1.3. It carries release 1.3's function
(see below) and changes nothing that your floorplan or tree sees:

- the outline, the macros and their places, the pins and their order are
  release 1.2's, and ``views/yampa_rob.lef`` and ``views/yampa_rob_pins.csv``
  are release 1.2's files, which every build is held to byte for byte
  (``make check-views-same``);
- every port keeps release 1.3's cycle timing;
- the mean clock arrival at the 1,459 port registers, the flops next to the
  data ports, stays within 5 ps of release 1.3's, so the tree that you
  balanced to release 1.3 stays balanced.

Only the timing models, netlist, SPEF and GDS are new. The clock arrival at
the port registers, without derates, as the project's clock tree report
measures it (run 20):

===========  ===============  ===============  ========
corner       release 1.3      release 2.0      change
===========  ===============  ===============  ========
slow         234.2 ps         233.7 ps         -0.5 ps
fast         138.8 ps         139.5 ps         +0.7 ps
===========  ===============  ===============  ========

Power on the bench workload is 122.1 mW at 1 GHz and 109.9 mW at 900 MHz,
of which the macros take 80.9 and 72.8 mW, and leakage 1.36 mW (sign-off,
run 20, each macro taken at 3.34 mW at 1 GHz and 3 mW at 900 MHz). Hold inside the
block is +9.1 ps at the fast aged corner, as above.

The table gives each port group's worst setup slack at 1 GHz in
``func_aged`` at the slow corner, as the block alone sees it (``make
port-groups``, the open timer on the final layout, whose credit return
figure equals sign-off's). The first column carries the block's own
derates: a late derate of 1.05 for variation on every cell and wire delay,
times 1.05 for aging on every cell delay, and 1.10 instead of 1.05 on the
register file macros. The aged Liberty model's clock-to-output and clock
tree arcs are at library delay, so you reach the first column only if you
derate those arcs as the block does. A flow that applies variation but
forgets aging sees the second column, and one that derates nothing sees the
third.

=================  =====  ========  ============  ============  ============
output group       ports  budget    mode          variation     no derate
                                    derates       only
=================  =====  ========  ============  ============  ============
``disp_ready``     1      400 ps    +419.9 ps     +426.8 ps     +433.4 ps
``opnd_*``         595    400 ps    +230.0 ps     +245.3 ps     +260.6 ps
``ret_*``          77     450 ps    +248.8 ps     +260.6 ps     +272.8 ps
``cred_return``    4      550 ps    +187.8 ps     +197.6 ps     +208.1 ps
``fill_out``       288    450 ps    +316.4 ps     +325.3 ps     +334.4 ps
``apb_*``          34     5 ns      +4796.1 ps    +4804.0 ps    +4811.7 ps
=================  =====  ========  ============  ============  ============

The worst output of the block is therefore the credit return, with
+187.8 ps, which sign-off's port report gives as well (run 20). On the
``clk`` outputs the aging derate is worth 7 to 15 ps and both derates 14 to
31 ps, and a flow that leaves the model's arcs without them gains that much
slack that the block does not have. The inputs have +125.8 ps (``wb_*``), +160.7 ps
(``fill_in``) and +256.3 ps (``disp_*``) in the first column. The setup arcs
of the aged model already carry the derates, so you apply none to them.

Release 2.1: the compact derivative
-----------------------------------

The derivative is a second layout of release 2.0 for the cost-reduced SoC,
on a die of 177.174 x 127.17 um (22,531 um2, 14.4% less), which you take at
1 GHz or at 900 MHz like release 2.0. It has release 2.0's function, ports,
port budgets and cycle timing, but its outline, pin places and clock
latency are its own, so it is not a drop-in for release 2.0. Its views
stand in ``views/yampa_rob_c/`` and are built into ``build/handoff_c``
(``make handoff LAYOUT=yampa_rob_c``). Both layouts' views name the cell
``yampa_rob``, so an SoC takes the views of one of them, never both.

Every edge keeps its interfaces and release 2.0's pin order, so a neighbour
that kept release 2.0's order meets the derivative without crossings
(``make check-pin-sequence`` holds the order). Only the places change:

==========  ==============================================================
edge        pins of the derivative
==========  ==============================================================
west        751 on M4 from y 2.0 to 125.2 um, about 0.164 um apart, and
            ``clk`` on M6 at y 63.504 um, between ``opnd_value[286]`` and
            ``opnd_value[285]`` as in release 2.0
east        312 on M4 over the same span
south       ``fill_in``, 288 pins alternating M5 and M7 over x 156.62 to
            175.22 um
north       scan and test pins over the core, APB and chain 15 on M5 just
            west of the fill channel, then ``fill_out`` directly over
            ``fill_in``
==========  ==============================================================

The derivative's tree gives this ``clk`` and ``pclk`` latency, without
derates, from the pin to the registers and macro clock pins, as the
project's clock tree report measures it (run 22):

===========  =====================  ===================
corner       ``clk`` (ps)           ``pclk`` (ps)
===========  =====================  ===================
slow         216 to 266             50 to 57
fast         128 to 169             30 to 33
===========  =====================  ===================

The mean arrival at the 1,459 port registers is 232.8 ps at the slow corner
and 140.5 ps at the fast one (release 2.0: 233.7 and 139.5 ps). The two are
close, but nothing holds the derivative to release 2.0's arrival, so you
balance your tree to the derivative's own models.

The SoC keeps the 40 um bump checkerboard with 16 um pads centred on the
block. On the smaller die that makes three rows (y 23.585, 63.585 and
103.585 um) and eight columns (x from 18.587 um every 20 um), with the rails
alternating along each row and from row to row: 12 VDD and 12 VSS bumps,
against 14 and 13 on release 2.0. The grid's M9 straps sit 2.5 um and
7.5 um from each pad's centre, and sign-off feeds the grid at the points
under the pads (``signoff/yampa_rob_c.toml``). At 1 GHz sign-off measures
123.4 mW on the bench workload, of which the macros take 80.9 mW, 1.42 mW of
leakage, and a static drop of 2.31% on VDD (at the destination macro) and
1.61% on VSS (run 22, each macro at 3.34 mW). At 900 MHz it measures
111.1 mW and a drop of 2.08% and 1.45% (3 mW a macro). These rest on the
macros' typical view and are estimates.

Hold inside the block is +9.0 ps at the fast aged corner (sign-off, run 22). The table gives
each port group's worst setup slack at 1 GHz in ``func_aged`` at the slow
corner, as the block alone sees it (``make port-groups LAYOUT=yampa_rob_c``,
the open timer on the final layout), with the same three columns as for
release 2.0 above.

=================  =====  ========  ============  ============  ============
output group       ports  budget    mode          variation     no derate
                                    derates       only
=================  =====  ========  ============  ============  ============
``disp_ready``     1      400 ps    +421.3 ps     +428.0 ps     +434.6 ps
``opnd_*``         595    400 ps    +310.0 ps     +321.5 ps     +333.2 ps
``ret_*``          77     450 ps    +289.5 ps     +299.4 ps     +309.8 ps
``cred_return``    4      550 ps    +203.4 ps     +212.5 ps     +222.3 ps
``fill_out``       288    450 ps    +305.4 ps     +314.4 ps     +324.1 ps
``apb_*``          34     5 ns      +4808.6 ps    +4816.0 ps    +4823.2 ps
=================  =====  ========  ============  ============  ============

The worst output is again the credit return. The inputs have +110.5 ps
(``wb_*``), +157.1 ps (``fill_in``) and +253.4 ps (``disp_*``) in the first
column.

Release 1.3
-----------

Release 1.3 changes one register, and you take it as a metal-only change of
release 1.2: the base layers, every cell and its place, the outline, the
pins and their order, and the clock tree are release 1.2's, and only the
signal wires and vias of the 36 nets that the change routes again differ. Its LEF (``views/yampa_rob.lef``) and
pin order (``views/yampa_rob_pins.csv``) equal release 1.2's byte for byte,
so your floorplan and routing to the block stay as they are. Its four
Liberty models are its own. Release 1.3 is built from commit 2e3bea0
(``make signoff`` there builds release 1.2 and then the change); take its
GDS, netlist, SPEF and models from ``build/eco/handoff`` of that build.

For software, an access to ``CONFLICT[b]`` now restarts the counter. A
read returns the count as it stood before the cycle in which the access
reaches the core domain, and the counter then holds only that cycle's
event, so reading the counters at intervals gives exactly the extra cycles
since the previous access, with none lost. A write restarts the counter in
the same way, ignores ``apb_pwdata``, and its count is lost, since
``apb_prdata`` is undefined for a write. Software that wrote ``CONFLICT[b]``
to clear it before a measurement still works; a read now serves as well.
In release 1.2 only a write cleared the counter, and an event in the
clearing cycle was lost. From release 2.0 on, the interface page's
Registers section describes this behaviour.

Scan and test
-------------

In function ``scan_en`` and ``test_mode`` are 0. ``test_mode`` high makes both
resets follow their pins, and ``scan_en`` high enables every clock gate and
shifts the chains. There are 16 chains, ``scan_in[k]`` to ``scan_out[k]``, 15
on ``clk`` and chain 15 on ``pclk``, with 10,541 registers in all. Every
register drives the next from an inverting output, so a bit is inverted once
for each register it passes. Shift runs at 10 ns on both clocks.

Estimates
---------

The register file macros have only a typical timing view. Their delays take
a further 10 % derate, so every timing figure that passes through a macro is
an estimate: the worst ``clk`` latency of the fast models, which ends at a
macro clock pin, and the minimum period. No port path passes through a macro. The
macros' power is their Liberty power and what sign-off adds for each, 3 mW
at 900 MHz and 3.34 mW at 1 GHz, so the power and drop figures are
estimates too.
