Run 20: release 2.0 signed off at 1 GHz and at 900 MHz
======================================================

Release 2.0 is one layout in all layers that signs off at both speed
grades, with release 1.3's function folded into the sources. This run
builds it from a clean checkout of commit ce8a281 and signs it off under
both configurations. Run 19, the first such run, stopped at a fault of the
1 GHz configuration (``runs/19-release-2.0-workload-period.rst``).

Run
---

Run 20 is ``make signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record THREADS=8
FLOW_THREADS=8`` in a fresh clone of commit ce8a281 with an empty build
folder. It took 104 minutes and ended with status 0. The clone built the same ``7_eco.def`` as layout D of run
18, byte for byte, so the figures of the working tree's reports on layout D
are this run's too. CI (``.ci/run`` with an empty ``HOME``) passed on the same
commit in 690 s.

Verdicts
--------

Both configurations passed every check that applies, and ``runs/signoff.csv``
holds the figures that each run recorded (written by sign-off's ``--record``;
its ``yampa_rob-eco`` rows are release 1.3's, from run 16).

1 GHz, ``signoff/yampa_rob_1g.toml``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 340 s
   PASS  crossings    7 of 7 items passed, 486 s
   PASS  rtl          6 of 6 items passed, 596 s
   PASS  macros       7 of 7 items passed, 620 s
   PASS  bench        16 of 16 items passed, 833 s
   PASS  coverage     3 of 3 items passed, 864 s
   PASS  power        4 of 4 items passed, 902 s
   PASS  parasitics   3 of 3 items passed, 1366 s
   PASS  electrical   25 of 25 items passed, 1367 s
   PASS  slack        72 of 72 items passed, 1371 s
   PASS  corners      23 of 23 items passed, 1374 s
   PASS  ir           2 of 2 items passed, 1486 s
   PASS  routing      6 of 6 items passed, 1857 s
   PASS  gatesim      24 of 24 items passed, 2170 s
   PASS  drc          3 of 3 items passed, 2376 s
   PASS  mutants      2 of 2 items passed, 2709 s
   PASS  exceptions   3 of 3 items passed, 2823 s
   PASS  clocks       32 of 32 items passed, 2824 s
   PASS  constrained  33 of 33 items passed, 2824 s
   PASS  sdc          43 of 43 items passed, 2828 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

900 MHz, ``signoff/yampa_rob.toml``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  grid         7 of 7 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 390 s
   PASS  crossings    7 of 7 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 565 s
   PASS  macros       7 of 7 items passed, 641 s
   PASS  coverage     3 of 3 items passed, 974 s
   PASS  rtl          6 of 6 items passed, 1152 s
   PASS  parasitics   3 of 3 items passed, 1208 s
   PASS  electrical   25 of 25 items passed, 1209 s
   PASS  slack        72 of 72 items passed, 1214 s
   PASS  corners      23 of 23 items passed, 1219 s
   PASS  power        4 of 4 items passed, 1291 s
   PASS  routing      6 of 6 items passed, 1561 s
   PASS  bench        16 of 16 items passed, 1562 s
   PASS  ir           2 of 2 items passed, 1617 s
   PASS  gatesim      24 of 24 items passed, 2152 s
   PASS  drc          3 of 3 items passed, 2416 s
   PASS  exceptions   3 of 3 items passed, 2712 s
   PASS  clocks       32 of 32 items passed, 2712 s
   PASS  constrained  33 of 33 items passed, 2712 s
   PASS  sdc          43 of 43 items passed, 2715 s
   PASS  mutants      2 of 2 items passed, 2748 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks
----------

Every own check of ``make signoff`` passed on the clone's layout:

.. code-block:: text

   PASS timing 7_eco yampa_rob_1g_func_aged.sdc slow: setup WNS 50.1 ps TNS 0.0 ps, hold WNS 26.7 ps TNS 0.0 ps
   PASS timing 7_eco yampa_rob_1g_func_aged.sdc fast: setup WNS 263.4 ps TNS 0.0 ps, hold WNS 9.1 ps TNS 0.0 ps
   PASS utilization 7_eco: 96924 placed cells (ceiling 98000), synthesized utilization 47.01 % (target 47.0 %), placed 58.32 %
   PASS vt_share 7_eco: SLVT 8.23 % of 96924 cells (limit 25 %)
   PASS spares 7_eco: 38 groups, 494 cells, 0 used (none may be), 0 changed
   PASS clock_tree 7_eco slow: clk skew 40.4 ps, insertion 255.9 ps; pclk skew 6.9 ps, insertion 52.9 ps (limits 80 and 350 ps)
   PASS clock_arrival 7_eco slow: mean 233.7 ps over 1459 port registers (inputs 231.4 ps, 783; outputs 235.8 ps, 965), release 1.3 234.2 ps, offset -0.5 ps (limit 5 ps)
   PASS clock_tree 7_eco fast: clk skew 28.6 ps, insertion 154.3 ps; pclk skew 3.0 ps, insertion 30.7 ps (limits 80 and 350 ps)
   PASS clock_arrival 7_eco fast: mean 139.5 ps over 1459 port registers (inputs 139.2 ps, 783; outputs 140.5 ps, 965), release 1.3 138.8 ps, offset +0.7 ps (limit 5 ps)
   PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2085 pin access pieces (35.4 um) listed apart
   PASS transitions 7_eco slow: 0 data pins over 100 ps (highest 92.0 ps at _109957_/A2), 0 clock pins over 60 ps (highest 43.7 ps at clkbuf_leaf_18__011131_/A)
   PASS transitions 7_eco fast: 0 data pins over 100 ps (highest 79.7 ps at load_slew131941/A), 0 clock pins over 60 ps (highest 35.2 ps at clkbuf_4_1_0_clk/A)
   PASS power_sources: 432 feed points agree with the final grid
   SCAN SHIFT PASS (16 of 16 chains, 10,541 registers)
   XCHECK PASS
   PASS timing model yampa_rob_func_slow / func_aged_slow: largest difference 0.86 ps against 3.00 ps (900 MHz and 1 GHz constraints)
   PASS timing model yampa_rob_func_fast / func_aged_fast: largest difference 0.51 ps against 3.00 ps (900 MHz and 1 GHz constraints)
   CHECK PASS same_views: the abstract and the pin order equal release 1.2's
   proof: PASS every property proved (prove, pdr) and every cover reached
   proof-fails: PASS all 10 broken copies fail their property

The checks that must fail on a bad input did:

.. code-block:: text

   CHECK FAIL spares resized_spare: 38 groups, 494 cells, 0 used (none may be), 1 changed
   CHECK FAIL same_views: the abstract or the pin order changed
   CHECK FAIL clock_arrival 7_eco slow: mean 249.5 ps ... release 1.3 234.2 ps, offset +15.3 ps (limit 5 ps)
   CHECK FAIL clock_arrival 7_eco fast: mean 147.5 ps ... release 1.3 138.8 ps, offset +8.7 ps (limit 5 ps)

Worst paths at 1 GHz
--------------------

Internal, from sign-off's slack check at 1 GHz:

.. code-block:: text

   setup/func_aged/SS          0.050548 ns, u_operand.first_q$_DFF_P_/QN to u_operand.fwd_value_q[2][23]$_DFF_P_/D
   setup/func/SS               0.09755 ns, u_operand.first_q$_DFF_P_/QN to u_operand.fwd_value_q[2][23]$_DFF_P_/D
   output_setup/func_aged/SS   0.18776 ns, g_bank[3].u_queue.cred_return$_DFF_P_/QN to cred_return[3]
   hold/func_aged/FF           0.009111 ns, u_csr.status[0]$_DFF_P_/QN to u_csr.u_csr_handshake.u_req_sync.first_stage$_DFF_P_/SI
   hold/func/FF                0.009329 ns, u_operand.d3_tag_q[57]$_DFF_P_/QN to u_operand.d3_tag_q[24]$_DFF_P_/SI
   slew/func_aged/SS           0 pins over; worst _109957_/A2 0.09203 ns (at most 0.1)
   setup/func_aged/SS at 1111 ps (900 MHz run)  0.16155 ns, the same path
   port_skew/func_aged/SS/clk  0.011781 ns (at most 0.05), 0 of 1483 port registers over

The worst internal path at 1 GHz is still the fan-out of
``u_operand.first_q`` that failed the first placement, now at +50.5 ps.

Each port group's worst path in ``func_aged`` at SS at 1 GHz, from ``make
port-groups`` (the open timer on the final DEF and SPEF, whose credit return
figure equals sign-off's), under the mode's derates, with variation alone
and at library delay:

.. code-block:: text

   group        ports mode derates    variation      library      arrival  worst port
   disp_ready       1        419.9        426.8        433.4        409.4  disp_ready
   opnd           595        230.0        245.3        260.6        599.3  opnd_value[120]
   ret             77        248.8        260.6        272.8        530.5  ret_flush
   cred             4        187.8        197.6        208.1        491.6  cred_return[3]
   fill_out       288        316.4        325.3        334.4        462.9  fill_out[155]
   apb_out         34       4796.1       4804.0       4811.7        226.1  apb_pready
   disp_in         77        256.3        278.4        311.9        897.8  disp_dst[6]
   wb             308        125.8        147.0        180.1       1034.0  wb_code[12]
   fill_in        288        160.7        182.9        217.4       1006.7  fill_in[143]
   apb_in          47       4430.5       4456.7       4484.5       5561.7  apb_paddr[11]

The first 1 GHz report and the fixes
------------------------------------

Run 18 records them. The first placement at 1000 ps failed 402 endpoints,
265 into ``u_operand``'s forwarding values and 137 into ``u_rename``'s D2
registers, all from ``u_operand.first_q``; no port, macro read or clock gate
enable failed. Release 1.2's flow closed them at the first routed layout
(+50.6 ps in sign-off). Two fixes followed in the ECO stage, each from a
measured cause:

- The clock root is swapped for a BUFx6f after the tree is built: the port
  registers' mean arrival went from -4.7 / +0.4 ps to -0.5 / +0.7 ps against
  release 1.3 at SS / FF.
- The driver sizing sees the scan enable tree, which the function
  constraints' case analysis had hidden: the highest data transition went
  from 93.7 to 92.0 ps, for two scan enable buffers one size up.

Releases 1.2 and 1.3 against release 2.0
----------------------------------------

Release 1.2 and 1.3 figures are run 16's, release 2.0's this run's.
Setup and power carry the grade; every other figure is the same at both.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
     - release 2.0
   * - synthesized logic cells
     - 69,564
     - 69,564
     - 69,774
   * - registers, clock gates and tie cell
     - 10,558
     - 10,558
     - 10,558
   * - spare cells with their ties
     - 494, unused
     - 494, 13 used
     - 494, unused
   * - port buffers
     - 813
     - 813
     - 819
   * - macro tie cells and their buffers
     - 87
     - 87
     - 87
   * - scan enable tree and scan output buffers
     - 601
     - 601
     - 601
   * - repair buffers in placement
     - 11,899
     - 11,899
     - 10,989
   * - repair buffers after placement
     - 310
     - 310
     - 371
   * - clock tree cells
     - 672
     - 672
     - 665
   * - hold cells
     - 2,571
     - 2,571
     - 2,566
   * - placed cells (ceiling 98,000)
     - 97,569
     - 97,569
     - 96,924
   * - SLVT share (at most 25 %)
     - 5.4 %
     - 5.4 %
     - 8.2 %
   * - standard cell area
     - 12,900.7 um2
     - 12,900.7 um2
     - 12,685.2 um2
   * - setup in ``func_aged`` at SS, 1111 ps
     - +106.5 ps
     - +106.6 ps
     - +161.5 ps
   * - setup in ``func_aged`` at SS, 1000 ps
     - -4.5 ps (open timer)
     - -4.4 ps (open timer)
     - +50.5 ps
   * - worst output, ``func_aged`` at SS, 1000 ps
     - not timed
     - not timed
     - +187.8 ps (``cred_return``)
   * - hold in ``func_aged`` at FF (plan: at least 9 ps)
     - +9.1 ps
     - +9.1 ps
     - +9.1 ps
   * - highest data transition (plan: at most 93 ps)
     - 92.4 ps
     - 92.4 ps
     - 92.0 ps
   * - power on the workload, 900 MHz
     - 110.9 mW
     - 111.0 mW
     - 109.9 mW
   * - power on the workload, 1 GHz
     - not measured
     - not measured
     - 122.1 mW
   * - leakage, 900 MHz / 1 GHz
     - 1.30 mW / not measured
     - 1.30 mW / not measured
     - 1.36 mW / 1.36 mW
   * - static drop VDD / VSS, 900 MHz
     - 2.17 / 2.07 %
     - 2.17 / 2.07 %
     - 2.16 / 2.07 %
   * - static drop VDD / VSS, 1 GHz
     - not measured
     - not measured
     - 2.40 / 2.30 %
   * - skew / insertion at SS (own report)
     - 39.5 / 256 ps
     - 39.5 / 256 ps
     - 40.4 / 255.9 ps
   * - port register clock arrival, SS / FF (own report)
     - 234.2 / 138.8 ps
     - 234.2 / 138.8 ps
     - 233.7 / 139.5 ps
   * - signal wire
     - 964,758 um
     - 964,880 um
     - 895,627 um

The cell classes come from the flow's cell origin report on each release's
layout. Release 2.0 has 210 more synthesized logic cells than release 1.2,
from the folded counters and a new synthesis, and 910 fewer repair buffers
in placement, whose repair answers slew and load and not the period, so the
difference comes from the new netlist's placement. The SLVT share rose from 5.4 to 8.2 % through the setup
repair's threshold swaps at 1000 ps. Release 1.2's 1000 ps figures come
from the open timer on its routed DEF and SPEF with the 1 GHz aged
constraints; the same timer gives sign-off's +50.5 ps on release 2.0.

Not run or not measured
-----------------------

- Release 1.2 and 1.3 were not signed off at 1 GHz; their 1000 ps setup
  figures come from the open timer on their routed DEF and SPEF with the
  1 GHz aged constraints, a timer that gives sign-off's figure on release
  2.0 (+50.5 ps). Their power at 1 GHz was not measured.
- Sign-off's DRC judged 56 of the die's 280 windows, as in earlier runs.
