Run 18: release 2.0's first 1 GHz layouts
==========================================

Release 2.0 is one new layout that signs off at 1 GHz and at 900 MHz and
carries release 1.3's function in all layers. This run folds release 1.3's
change into the sources, times the first placement at 1000 ps with release
1.2's flow and floorplan, classifies what fails, and builds four layouts
from it (A to D), each with the fixes that the one before it justified.

Sources and constraints
-----------------------

The four patches of release 1.3 now stand in the interface page, the model,
the bench and ``u_csr`` (commit d27a0c3), and ``tb/`` equals the locked bench
and model. CI passed on that commit in 658 s, with the 1 GHz configuration's
lock, design, bench, coverage and mutant checks, the flow to placement,
equivalence and the early checks. Synthesis keeps release 1.2's settings and
its 900 MHz constraints: 82,224 cells, 205 more than release 1.2 for the
folded counters, and 47.01 % synthesized utilization (target 47.0 %). The port
budgets are now fractions of the core period, so the 1 GHz mode files differ
from the 900 MHz ones in the period alone, and the layout flow times at
1000 ps.

First placement at 1000 ps
--------------------------

Placement repairs slew and load only and times with ideal clocks, so its
report shows the paths that the tree and the later repairs must close. At
1000 ps in ``func_aged`` at SS, 402 endpoints fail (``make flow-script
SCRIPT=report_endpoints``):

.. code-block:: text

   class                                        endpoints     TNS (ps)   WNS (ps)
   register u_operand -> u_operand                    265     -22289.6     -177.1
   register u_operand -> u_rename                     137      -5719.7      -87.4

   worst path of each class
   register u_operand -> u_operand                -177.1  u_operand.first_q$_DFF_P_/QN -> u_operand.fwd_value_q[0][52]$_DFF_P_/D
   register u_operand -> u_rename                  -87.4  u_operand.first_q$_DFF_P_/QN -> u_rename.d2_q[121]$_DFFE_PP_/D

Every failing endpoint starts at one register, ``u_operand.first_q``, which
marks the first D2 cycle of a group and selects the forwarding values and
the rename hold through a fan-out of several hundred loads. Below 60 ps of
slack the only other classes are register paths into ``u_operand`` (+11.7 ps
at worst), the operand macros' read address (+18.1 ps), the destination
macro's read data into ``u_arf`` (+38.8 ps) and one writeback tag path
(+59.8 ps). No input or output port path is within 60 ps of failing, and no
clock gate enable fails. The cause is one unbuffered fan-out, which the
setup repair after the clock tree sizes and buffers, so no RTL change and
no threshold or skew step was called for.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup, 1 GHz (ps)
     - hold, FF aged (ps)
     - highest data transition (ps)
     - port arrival vs 1.3, SS / FF (ps)
     - cells
   * - A
     - release 1.2's flow at 1000 ps
     - +50.1 (own), +50.6 (sign-off)
     - +9.1
     - 93.7 (own), 93.73 (sign-off)
     - -4.7 / +0.4
     - 96,924
   * - B
     - tree built under a BUFx6f root
     - +53.2
     - +7.8
     - 93.8
     - +12.6 / +7.3
     - 96,858
   * - C
     - A, and the ECO swaps the built root for a BUFx6f
     - +50.1
     - +9.1
     - 93.7
     - -0.3 / +1.0
     - 96,924
   * - D
     - C, and the ECO's driver sizing sees the scan enable tree
     - +50.1
     - +9.1
     - 92.0
     - -0.5 / +0.7
     - 96,924

Figures are the flow's own reports on the routed layout with the open
extractor's parasitics, except where they say sign-off (``signoff run
signoff/yampa_rob_1g.toml --only slack,electrical`` on layout A). On A,
sign-off passed all 72 slack items and all 25 electrical items at 1 GHz:

.. code-block:: text

   setup/func_aged/SS          0.05055 ns, u_operand.first_q$_DFF_P_/QN to u_operand.fwd_value_q[2][23]$_DFF_P_/D
   output_setup/func_aged/SS   0.18911 ns, g_bank[3].u_queue.cred_return$_DFF_P_/QN to cred_return[3]
   hold/func_aged/FF           0.009111 ns, u_csr.status[0]$_DFF_P_/QN to u_csr.u_csr_handshake.u_req_sync.first_stage$_DFF_P_/SI
   slew/func_aged/SS           0 pins over; worst u_result_cache.u_line_gate.u_icg/SE 0.09373 ns (at most 0.1)

Layout A met every limit at 1 GHz with release 1.2's flow, and missed two of
the plan's own aims: the highest data transition, 93.7 ps against 93 ps,
and the clock arrival at the port registers, which passed with 0.3 ps to
spare at SS.

- The port arrival. The clock tree report measured release
  1.3's routed layout (and release 1.2's, the same tree): 234.2 ps at SS and
  138.8 ps at FF over 1,459 port registers. Layout A's tree, built from a
  new placement under the same settings, came 4.7 ps early at SS. Swapping
  A's root buffer on the routed layout for a BUFx10 gave -0.2 / +2.4 ps, a
  BUFx8 +4.1 / +4.4 ps and a BUFx6f -0.4 / +0.9 ps. Layout B built the tree
  under a BUFx6f root instead; the builder then made a different tree,
  12.6 ps late at SS, and hold fell to 7.8 ps, so B was dropped. From C on,
  the tree is built as in A and the ECO swaps the root, which moves every
  register alike.
- The transition. The worst pin is a clock gate's SE input on a scan enable
  leaf that runs 30 um south to it. The ECO sizes the drivers of data nets
  over 92 ps, but it had read the function constraints for hold repair, and
  their case analysis, which holds ``scan_en`` at 0, stays in force after
  another file is read. The timer therefore gave the scan enable tree no
  transition. C read the flow's constraints for the sizing, which changed
  nothing for that reason; D frees ``scan_en`` before it, and the sizing
  takes two scan enable buffers from BUFx4 to BUFx5.

Checks on the way
-----------------

- ``make check-clock-arrival-fails`` on release 1.2's layout swapped the
  root for a BUFx4 and saw the comparison fail: +20.2 ps at SS and +8.6 ps
  at FF, while the skew and insertion check still passed.
- ``make proof`` passed in 47 to 74 s and ``make proof-fails`` caught all
  ten broken copies in 19 to 26 s (two runs of each); see
  ``formal/README.rst``.
- The LEF that ``make handoff`` builds from layout D equals release 1.2's
  byte for byte.

Not done in this run: the full sign-off of layout D at either grade, and
its models; runs 19 and 20 do both from a clean checkout.
