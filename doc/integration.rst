Yampa-ROB integration
=====================

Yampa-ROB is a flat hard block of 191.8 x 137.2 um (run 08) that you place
once for every application core, twelve times in the
SoC. It sits between the core's dispatch and issue logic on its west side,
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

Along each edge the pins are grouped by interface and, inside an interface,
lane by lane with the bits of one lane together in bit order. On the west
edge dispatch is at the top, the operands with ``clk`` and ``rst_n`` at mid
height, and retirement at the bottom. On the east edge the writeback lanes go
0 to 3, followed by the credits. ``fill_out`` sits directly over ``fill_in``,
in the same x range, so the fill bus can run straight through the block. You
should order your own pins to match, so that no lane crosses another between
the blocks. The pin order file gives every pin's edge, layer and position.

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

The block's own tree takes ``clk`` from its pin to about 10,000 flops with a
planned insertion delay of 350 ps and skew of 80 ps. The Liberty model
carries that insertion, and the port delays count from the mean clock arrival
at the port registers, so you balance your tree to the block's pin using the
model's latency.

``rst_n`` and ``presetn`` are active low and may assert asynchronously. Each
is synchronized inside the block. Hold ``rst_n`` low for at least four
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
output with a 5 fF load. The minimum delay is 0 on every port.

Hand-off views
--------------

Each view is built by its own ``make`` target into the build tree, and
``make handoff`` builds them all from the final routed database. Target and
file names follow the top module and are confirmed with the flow owners
before the first release.

===================  ====================  ==================================
view                 target                contents
===================  ====================  ==================================
GDS                  ``make gds``          merged layout with the kit's
                                           cells; the macros are the kit's
                                           abstract models
LEF                  ``make lef``          outline, pins, obstructions M1 to
                                           M9, supply pins on M9
Liberty              ``make liberty``      timing models for ``func`` and
                                           ``func_aged`` at the slow corner
                                           and for the fast corner fresh and
                                           aged, the aged model with the 5%
                                           aging derate
netlist              ``make netlist``      routed, scan-stitched Verilog,
                                           with the macros as black boxes
SPEF                 ``make spef``         parasitics of the routed block for
                                           each extraction corner
SDC                  ``make sdc``          constraints for ``func``,
                                           ``func_aged``, ``shift`` and
                                           ``shift_aged``
pin order            ``make pins``         each pin's edge, layer, order and
                                           position, for the neighbours
===================  ====================  ==================================

The macros have only a typical timing view. Their delays are derated by 10%,
so every timing figure that passes through a macro, in the Liberty model
too, is an estimate.
