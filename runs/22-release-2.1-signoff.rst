Run 22: release 2.1, both layouts signed off from a clean checkout
===================================================================

Run 22 built release 2.0 and the compact derivative from a clean checkout
of commit 7a31d40, with an empty build folder, and signed each off at
1 GHz and at 900 MHz:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

The two layouts ran side by side: their flows with 8 and 7 threads, then
each layout's two sign-offs in turn with 4 threads each, so that two
sign-offs ran at a time, then the own checks of each layout, and the
counter proof at the end. It started at 16:57. Synthesis and both flows
took 20 minutes, and the 1 GHz sign-offs, two at a time, 95 to 100
minutes each, and the 900 MHz sign-offs about 90 minutes. The layout checks
that follow the sign-offs had not ended when this record was written
(20:40).

Verdicts
--------

==================  ====================  ===================================
configuration       layout                verdict
==================  ====================  ===================================
``yampa_rob_c_1g``  derivative, 1 GHz     SIGNOFF PASS, 29 passed; frozen,
                                          antenna, levels and faults not
                                          applicable, record written
``yampa_rob_1g``    release 2.0, 1 GHz    SIGNOFF PASS, 29 passed, as above
``yampa_rob_c``     derivative, 900 MHz   SIGNOFF PASS, 29 passed
``yampa_rob``       release 2.0, 900 MHz  SIGNOFF PASS, 29 passed
==================  ====================  ===================================

Sign-off wrote each configuration's figures into ``runs/signoff.csv``.

Both layouts are the ones their records describe. Release 2.0's eight
stage DEFs equal the digests recorded from a rebuild of 229da91 (``make
check-layout-digest``), and its own checks read run 20's figures to the
tenth of a picosecond. The derivative's final DEF equals that of run 21's
trial 11 with the ECO's slew repair, byte for byte.

Own checks
----------

The flows' own checks on the final layouts (run 22's log):

.. code-block:: text

   [yampa_rob_c] PASS timing 7_eco yampa_rob_1g_func_aged.sdc slow: setup WNS 44.5 ps TNS 0.0 ps, hold WNS 25.8 ps TNS 0.0 ps
   [yampa_rob_c] PASS timing 7_eco yampa_rob_1g_func_aged.sdc fast: setup WNS 261.6 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   [yampa_rob_c] PASS utilization 7_eco: 97812 placed cells (ceiling 98000), synthesized utilization 55.01 % (target 55.0 %), placed 69.00 %
   [yampa_rob_c] PASS vt_share 7_eco: SLVT 10.70 % of 97812 cells (limit 25 %)
   [yampa_rob_c] PASS spares 7_eco: 38 groups, 494 cells, 0 used (none may be), 0 changed
   [yampa_rob_c] PASS clock_tree 7_eco slow: clk skew 49.9 ps, insertion 266.0 ps; pclk skew 7.1 ps, insertion 56.8 ps (limits 80 and 350 ps)
   [yampa_rob_c] PASS clock_tree 7_eco fast: clk skew 40.7 ps, insertion 169.0 ps; pclk skew 3.4 ps, insertion 33.3 ps (limits 80 and 350 ps)
   [yampa_rob_c] PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2054 pin access pieces (36.1 um) listed apart
   [yampa_rob_c] PASS transitions 7_eco slow: 0 data pins over 100 ps (highest 94.8 ps at _144665_/B), 0 clock pins over 60 ps (highest 58.0 ps at clock_macro_buffer_13/A)
   [yampa_rob_c] PASS transitions 7_eco fast: 0 data pins over 100 ps (highest 88.8 ps at load_slew133321/A), 0 clock pins over 60 ps (highest 46.9 ps at clock_macro_buffer_9/A)
   [yampa_rob_c] PASS power_sources: 384 feed points agree with the final grid

Release 2.0's read run 20's figures: setup +50.1 ps and hold +9.1 ps (own
timer), 96,924 cells, SLVT 8.23 %, skew 40.4 ps and insertion 255.9 ps at
SS, port register arrival -0.5 / +0.7 ps against release 1.3, no trunk
wire off M5 and M6, highest data transition 92.0 ps.

The layout checks that ``make signoff`` runs after the sign-offs (scan
shift, four-state, timing models under both grades' constraints, the
failing cases, spare distance and pin sequence) had not run when this was
written. On the same derivative layout in the work tree (its DEF equals run
22's) they passed:

.. code-block:: text

   shift done: 16 of 16 chains pass
   XCHECK PASS
   PASS timing model yampa_rob_func_slow: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 0.94 ps against 3.00 ps
   PASS timing model yampa_rob_func_fast: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 0.56 ps against 3.00 ps
   CHECK PASS spare_distance 7_eco: 0 of 10541 registers over 20.0 um, worst 19.44 um
   CHECK PASS pin_sequence: 1757 rows match in edge, order, interface, lane and port
   the transition check failed on the weakened layout, as it must
   the spare check failed on the layout with a resized spare, as it must
   the spare distance check failed on the layout with spare groups taken out, as it must
   the pin sequence check failed on two swapped ports, as it must
   the pin placement refused a 13.8 um fill channel, as it must

The models passed within 0.94 ps under the 1 GHz constraints as well.

The derivative's trials
-----------------------

Run 21 holds the eleven trials. In short: with the plan's first bands
(width mostly from the west band) global route overflowed over macro
column A, because the west band's surplus crossed it in bulk (1,922 nets
against 1,573 free M6 tracks; 140 gcell edges short). Narrowing the east
band, which release 2.0 fills to 10%, and capping the logic and east bands
during global placement removed the overflow. Densities from 0.70 to 0.78
then traded the west band's fill against the placed count: 0.70 and 0.72
passed the 98,000 ceiling, 0.74 crossed column A with 1,612 nets and left
the ECO's routes over 100 ps, and 2 um more from the logic band at 0.76
(trial 10) met every count. Trial 11 moved ``clk`` into release 2.0's pin
order, and the ECO's slew repair on its own routes took the seven data pins
that its routes left over 100 ps (up to 117.7 ps) down to 94.8 ps at most.

.. list-table::
   :header-rows: 1

   * - trial 11, after placement repair
     - west / logic / east fill
     - nets across column A
     - global route
     - failing endpoints at 1 GHz, SS aged, placed
   * - 
     - 79.7 / 49.8 / 18.0 %
     - 1,532 (1,573 free M6 tracks)
     - no overflow
     - 232, all register paths into ``u_operand`` and ``u_rename``,
       WNS -127.1 ps

Worst paths at 1 GHz
--------------------

Sign-off at 1 GHz, ``func_aged`` at SS (run 22):

.. code-block:: text

   derivative   setup/func_aged/SS          0.044485 ns, u_rename.d2_q[42]$_DFFE_PP_/QN to u_operand.fwd_value_q[3][23]$_DFF_P_/D
   derivative   output_setup/func_aged/SS   0.20343 ns, g_bank[1].u_queue.cred_return$_DFF_P_/QN to cred_return[1]
   derivative   hold/func_aged/FF           0.009016 ns, g_bank[3].u_queue.g_half[0].g_entry[3].stored_value[9] to stored_value[1..]/SI
   release 2.0  setup/func_aged/SS          0.050548 ns, u_operand.first_q$_DFF_P_/QN to u_operand.fwd_value_q[2][23]$_DFF_P_/D
   release 2.0  output_setup/func_aged/SS   0.18776 ns, g_bank[3].u_queue.cred_return$_DFF_P_/QN to cred_return[3]

By port group, at 1 GHz in ``func_aged`` at SS with the mode's derates
(``make port-groups``, the open timer on the final layouts; release 2.0's
from run 20):

================  ==========  ===========
group             derivative  release 2.0
================  ==========  ===========
``disp_ready``    +421.3 ps   +419.9 ps
``opnd_*``        +310.0 ps   +230.0 ps
``ret_*``         +289.5 ps   +248.8 ps
``cred_return``   +203.4 ps   +187.8 ps
``fill_out``      +305.4 ps   +316.4 ps
``apb_*`` out     +4808.6 ps  +4796.1 ps
``disp_*`` in     +253.4 ps   +256.3 ps
``wb_*``          +110.5 ps   +125.8 ps
``fill_in``       +157.1 ps   +160.7 ps
================  ==========  ===========

The derivative's worst internal path moved from the fan-out of
``u_operand.first_q`` to the rename stage's D2 registers into the operand
unit's forwarding values, both in the west band.

Release 2.0 against the derivative
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - derivative
   * - die, core (um)
     - 191.808 x 137.16 (26,308.4 um2), 189.648 x 135.0
     - 177.174 x 127.17 (22,531.2 um2), 175.014 x 125.01
   * - utilization, synthesized / placed (sign-off)
     - 47.01 / 58.3 %
     - 55.01 / 69.0 %
   * - row fill west / logic / east, after placement repair
     - 69.3 / 51.2 / 10.2 %
     - 79.7 / 49.8 / 18.0 %
   * - row fill west / logic / east, final
     - 70.5 / 53.5 / 13.5 %
     - 81.4 / 53.5 / 22.9 %
   * - cells: synthesized (logic, registers, gates, ties)
     - 80,332
     - 80,332
   * - cells: scan enable tree and scan outputs
     - 601
     - 601
   * - cells: port and tie buffers, ties
     - 906
     - 906
   * - cells: spares with their ties
     - 494
     - 494
   * - cells: slew and load repair, every stage
     - 11,360
     - 12,086
   * - cells: clock tree, macro clock buffers, repeaters
     - 665
     - 645
   * - cells: hold repair, every stage
     - 2,566
     - 2,748
   * - placed cells (ceiling 98,000)
     - 96,924
     - 97,812
   * - SLVT share
     - 8.2 %
     - 10.7 %
   * - standard cell area
     - 12,685.2 um2
     - 12,870.8 um2
   * - power on the workload, 1 GHz / 900 MHz
     - 122.1 / 109.9 mW
     - 123.4 / 111.1 mW
   * - leakage
     - 1.36 mW
     - 1.42 mW
   * - setup, ``func_aged`` at SS, 1000 / 1111 ps
     - +50.5 / +161.5 ps
     - +44.5 / +155.5 ps
   * - hold, ``func_aged`` at FF
     - +9.1 ps
     - +9.0 ps
   * - highest data transition, sign-off (own report)
     - 92.0 ps (92.0 ps)
     - 98.3 ps (94.8 ps)
   * - highest clock transition (own report)
     - 43.7 ps
     - 58.0 ps
   * - static drop VDD / VSS, 1 GHz
     - 2.40 / 2.30 %
     - 2.31 / 1.61 %
   * - static drop VDD / VSS, 900 MHz
     - 2.16 / 2.07 %
     - 2.08 / 1.45 %
   * - clk skew / insertion, SS and FF (own report)
     - 40.4 / 255.9 ps, 28.6 / 154.3 ps
     - 49.9 / 266.0 ps, 40.7 / 169.0 ps
   * - signal wire, M2 / M3 / M4 / M5 / M6 / M7 (um)
     - 111,374 / 192,054 / 182,733 / 150,316 / 148,316 / 110,834
     - 120,592 / 201,894 / 191,364 / 158,479 / 158,796 / 116,811
   * - signal wire, all
     - 895,627 um
     - 947,936 um
   * - farthest register from a spare group centre
     - 46.37 um (no aim)
     - 19.44 um (at most 20)

The derivative places 888 more cells than release 2.0: 726 more slew and
load repair buffers, because its cells stand denser around longer nets
(its signal wire is 5.8 % longer on a die 14.4 % smaller, in the same netlist), and 182 more
hold cells, for its larger clock insertion and skew. Its drop is lower on
VSS and about equal on VDD, because its worst macros stand no farther from
their bumps than release 2.0's (plan, grid and drop).

Timing through the macros rests on their typical-only view, and so do the
power and drop figures: they are estimates.

What was not run or not judged
------------------------------

- Sign-off's DRC runs the kit's deck on 56 of each die's windows.
- The derivative's clock arrival at the port registers has no reference
  and is reported only.
- CI ran on commit 9f946d3, before the ECO's slew repair, the derivative's
  views and the records; those commits change nothing that CI runs.
