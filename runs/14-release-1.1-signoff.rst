Run 14: release 1.1, sign-off from a clean checkout
===================================================

Run 14 is ``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 221b585 with an empty build folder: synthesis, every flow
stage, the hand-off views, sign-off, then the scan shift, four-state and
timing model checks. It took 46 minutes on 8 threads and wrote
``runs/signoff.csv``. The clone built the same ``7_eco.def`` as the working
tree of run 13, and sign-off's ``rebuilt`` check found the committed views
equal to the ones the clone built.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 10 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  bench        16 of 16 items passed, 120 s
   PASS  macros       7 of 7 items passed, 163 s
   PASS  crossings    7 of 7 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  rtl          6 of 6 items passed, 488 s
   PASS  power        4 of 4 items passed, 802 s
   PASS  parasitics   3 of 3 items passed, 810 s
   PASS  electrical   25 of 25 items passed, 811 s
   PASS  slack        72 of 72 items passed, 813 s
   PASS  corners      23 of 23 items passed, 815 s
   PASS  gatesim      24 of 24 items passed, 850 s
   PASS  ir           2 of 2 items passed, 1161 s
   PASS  routing      6 of 6 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 1252 s
   PASS  mutants      2 of 2 items passed, 1370 s
   PASS  exceptions   3 of 3 items passed, 2101 s
   PASS  clocks       32 of 32 items passed, 2102 s
   PASS  constrained  33 of 33 items passed, 2102 s
   PASS  sdc          43 of 43 items passed, 2104 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks
----------

.. code-block:: text

   FAIL timing model yampa_rob_func_aged_fast: 1 of 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 5.61 ps against 3.00 ps
   FAIL timing model yampa_rob_func_aged_slow: 1 of 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 19.42 ps against 3.00 ps
   FAIL timing model yampa_rob_func_fast: 1 of 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 5.61 ps against 3.00 ps
   FAIL timing model yampa_rob_func_slow: 1 of 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 18.49 ps against 3.00 ps
   PASS clock_tree 7_eco fast: clk skew 27.2 ps, insertion 154.8 ps; pclk skew 3.2 ps, insertion 31.1 ps (limits 80 and 350 ps)
   PASS clock_tree 7_eco slow: clk skew 41.6 ps, insertion 254.8 ps; pclk skew 7.1 ps, insertion 53.5 ps (limits 80 and 350 ps)
   PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2173 pin access pieces (48.8 um) listed apart
   PASS power_sources: 432 feed points agree with the final grid
   PASS timing 7_eco yampa_rob_func_aged.sdc fast: setup WNS 220.0 ps TNS 0.0 ps, hold WNS 6.3 ps TNS 0.0 ps
   PASS timing 7_eco yampa_rob_func_aged.sdc slow: setup WNS 85.1 ps TNS 0.0 ps, hold WNS 21.0 ps TNS 0.0 ps
   PASS transitions 7_eco fast: 0 data pins over 100 ps (highest 88.9 ps at _092864_/A), 0 clock pins over 60 ps (highest 39.2 ps at clock_macro_buffer_13/A)
   PASS transitions 7_eco slow: 0 data pins over 100 ps (highest 97.0 ps at hold157804/A), 0 clock pins over 60 ps (highest 50.2 ps at clock_macro_buffer_13/A)
   PASS utilization 7_eco: 96983 placed cells (ceiling 98000), synthesized utilization 46.94 % (target 47.0 %), placed 58.82 %
   PASS vt_share 7_eco: SLVT 6.94 % of 96983 cells (limit 25 %)

Scan shift passed on 16 of 16 chains (10,541 registers) and the four-state
check passed. The model check failed in all four views on one port group,
``apb_*``: the models read the setup of ``apb_penable`` 18.5 ps (``func``,
slow), 19.4 ps (``func_aged``, slow) and 5.6 ps (fast) above the block,
where every other group of 35 agrees within 3 ps. The model is pessimistic
there, so the SoC would budget more setup than the block needs; the row stays
in ``signoff/pending``, and ``make signoff`` ended with a non-zero status for
it alone. The port has one ``BUFx4`` at its pin, held at its size, and two
endpoints, ``u_apb.ctrl[1:0]``. The block's path from it was read and holds
nothing unusual (the input buffer, a ``NAND5xp2``, a repair buffer, an
inverter and an ``OAI221xp5``); no cause was found. Run 15 found the cause
afterwards: the ``NAND5xp2`` also reads ``apb_pready``'s port net, whose
load the model takes larger than the block's 5 fF.

Worst paths
-----------

The worst setup path, +85.1 ps in ``func_aged`` at SS, runs from
``u_writeback.wbp_tag[8]`` through the tag arithmetic (an ``FAx1``, an
``OR3x4`` driving 5 loads, a ``BUFx8`` repair buffer to 23 loads) into the
group compare of ``g_bank[1].u_queue`` entry 0, 20 cells, and ends on a hold
buffer. The capture register sits behind the queue's clock gate, and its
clock arrives 44 ps before the launching register's, which the path pays.
Its limit is logic depth and that skew, not wire.

The worst hold, +6.8 ps at FF with aging, is the link ``u_retire.r1_take[1]``
to ``r1_take[2]``, a direct register-to-register path.

Release 1.0 against release 1.1
-------------------------------

===========================================  ===============  ===============
figure (sign-off unless named)               1.0, run 12      1.1, run 14
===========================================  ===============  ===============
placed standard cells (own check)            123,093          96,983
repair in placement (placer and repair)      31,884           11,729
setup repair cells                           7,746            0
hold cells                                   2,067            2,761
port buffers                                 1,426            708 (inputs)
clock tree and macro clock buffers           674              685
standard cell area                           13,651.1 um2     12,813.7 um2
power on the bench workload                  108.4 mW         110.8 mW
  of it in the macros                        72 mW            72.8 mW
  leakage                                    not recorded     1.3 mW
setup, ``func_aged`` at SS                   +70.4 ps         +85.1 ps
hold, FF aged                                +6.5 ps          +6.8 ps
worst data transition, SS                    91.9 ps          97.0 ps
drop VDD / VSS                               2.17 / 2.04 %    2.17 / 2.07 %
clock skew, slow (own report)                60.0 ps          41.6 ps
routed wire                                  938,501 um       953,455 um
SLVT share (own report)                      4.8 %            6.9 %
coverage, lines / branches                   99.7 / 99.2 %    99.7 / 99.2 %
mutants caught, general / control            93 / 90 %        93 / 90 %
===========================================  ===============  ===============

Power rose by 2.4 mW although the cell area fell by 6 %. Run 12 recorded
the total alone, so the split of the rise was not measured. Of run 14's
110.8 mW, 72.8 mW are the macros, 5.0 mW the clock and 1.3 mW leakage. The
LVT twins leak more than the RVT cells they replaced (an ``OAI22xp5`` about
nine times as much in the typical library), and the routed wire is 1.6 %
longer; which share each takes was not measured.

The own transition report now names the highest transition on a data and
on a clock pin whether or not any pin is over its limit (97.0 ps and
50.2 ps above). ``make check-transitions-fails`` on this layout weakened
``load_slew151798`` (a ``BUFx16f`` with 49 loads) to an ``HB1xp67``, and the
check failed as it must: 62 data pins over 100 ps, the highest 653.0 ps.

What was not run: sign-off's DRC judges 56 of the 280 windows, as in run 12.
The bench was not run at 8 and 16 result cache lines on this layout's
netlist; the RTL is unchanged.
