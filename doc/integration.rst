Yampa-ROB integration
=====================

Yampa-ROB is a flat hard block of 191.8 x 137.2 um that you place once for
every application core, twelve times in the SoC. It sits between the core's dispatch and issue logic on its west side,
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

=============  =======  ==================================================
clock          period   notes
=============  =======  ==================================================
``clk``        1111 ps  core clock, 900 MHz; 10 ns in scan shift
``pclk``       10 ns    APB clock, asynchronous to ``clk``
=============  =======  ==================================================

The block's own tree takes ``clk`` from its pin to 10,541 flops and the 18
macro clock pins. The Liberty models carry its latency as clock tree arcs at
library delay (run 16, release 1.2; release 1.3 is the same):

===========  =====================  ===================
corner       ``clk`` (ps)           ``pclk`` (ps)
===========  =====================  ===================
slow         216 to 256             45 to 52
fast         128 to 155             27 to 30
===========  =====================  ===================

At the fast corner the largest ``clk`` figure is at a macro clock pin. The
port delays count from the clock arrival at the port register nearest the
mean arrival of the block's registers, so you balance your tree to the
block's ``clk`` pin using the model's latency, and the port budgets below
then hold as stated.

``rst_n`` and ``presetn`` are active low and may assert asynchronously. Each
is synchronized inside the block by two registers. The block bounds each
reset's path from its pin to its synchronizer at one period of its own clock
(1111 ps and 10 ns), and uses 69 ps of ``rst_n``'s bound and 56 ps of
``presetn``'s at the slow aged corner (run 16). The models give the two
pins their capacitance and no timing arc, so you time them as asynchronous
inputs in your own reset tree. Hold ``rst_n`` low for at least four
``clk`` cycles. Either reset may come alone, in mid-traffic, and the interface
page states what each one clears. While the core is in reset, ``disp_ready``
is low, writebacks are ignored, and an APB access to a core register ends
with ``apb_pslverr``. In scan, ``test_mode`` makes both resets follow their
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
its port registers. Your side must meet them at the slow aged corner.

=====================  ===========  ========
ports                  direction    budget
=====================  ===========  ========
``disp_*``             in           444 ps
``disp_ready``         out          444 ps
``opnd_*``             out          444 ps
``ret_*``              out          500 ps
``wb_*``               in           611 ps
``cred_return``        out          611 ps
``fill_in``            in           556 ps
``fill_out``           out          500 ps
``apb_*``              in and out   5 ns
=====================  ===========  ========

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
(``func_aged`` at FF, run 16), the smallest slack of any of its paths in any
mode. It closes with that margin, above the +5.4 ps of release 1.1, so that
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
block's drop figures (VDD 2.17 %, VSS 2.07 % of the 3 % limit at the
fast corner in run 16) no longer hold. The SoC grid's own drop to the block's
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
is timed through a ``BUFx4_ASAP7_75t_L`` on each input. In run 16 every port
group of every model of releases 1.2 and 1.3 agreed with the block within
0.91 ps. A model cannot
tie an input's setup to the load on another pin, so no output net of the
block has a reader inside besides the buffer to its pin.

The SDC files are each mode's constraints read on the routed block and
written out again, so they need none of the project's constraint scripts.
Times are in ps and loads in fF. Each port delay names the register that it
counts from.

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
macros' power is their Liberty power and 3 mW each that sign-off adds, so
the power and drop figures are estimates too.
