Run 12: release 1.0, sign-off from a clean checkout
===================================================

Run 12 is ``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record`` in a fresh
clone of commit ab2aa15 with an empty build folder: synthesis, every flow
stage, the hand-off views, sign-off, then the scan shift, four-state and
timing model checks. It took 51 minutes on 8 threads, and wrote ``runs/signoff.csv``. The layout is byte-equal to the one
built in the working tree from the same commit (same ``7_eco.def``), and
sign-off's ``rebuilt`` check found the committed views equal to the ones the
clone built.

The first clean-checkout run, of commit 598ceee, failed sign-off on DRC
alone (28 checks passed): seven markers of M7.W.2, the 0.64 um maximum width
of M7, on the via stacks over column A. The stacks on the 1.5 um macro straps
of run 10 carried thirteen columns of cuts and M7 pads as wide as the
straps. They keep to five columns now. The placement that followed needed
the ECO's macro clock repeater on two nets, and in series behind the tree
buffer it took the skew to 80.6 ps. The repeater now takes its input from
the tree buffer's own input net, half way to the macro buffers, and the skew
is 60.0 ps.

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  bench        16 of 16 items passed, 128 s
   PASS  equiv        6 of 6 items passed, 188 s
   PASS  crossings    7 of 7 items passed, 229 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  macros       7 of 7 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  rtl          6 of 6 items passed, 659 s
   PASS  electrical   25 of 25 items passed, 869 s
   PASS  parasitics   3 of 3 items passed, 869 s
   PASS  slack        72 of 72 items passed, 874 s
   PASS  corners      23 of 23 items passed, 877 s
   PASS  gatesim      24 of 24 items passed, 893 s
   PASS  power        4 of 4 items passed, 914 s
   PASS  routing      6 of 6 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 1173 s
   PASS  mutants      2 of 2 items passed, 1325 s
   PASS  exceptions   3 of 3 items passed, 2577 s
   PASS  clocks       32 of 32 items passed, 2577 s
   PASS  constrained  33 of 33 items passed, 2577 s
   PASS  sdc          43 of 43 items passed, 2580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks in the same run:

.. code-block:: text

   PASS timing 7_eco yampa_rob_func_aged.sdc slow: setup WNS 70.6 ps TNS 0.0 ps, hold WNS 22.5 ps TNS 0.0 ps
   PASS timing 7_eco yampa_rob_func_aged.sdc fast: setup WNS 283.5 ps TNS 0.0 ps, hold WNS 6.5 ps TNS 0.0 ps
   FAIL utilization 7_eco: 123093 placed cells (ceiling 98000), synthesized utilization 46.94 % (target 47.0 %), placed 62.09 %
   PASS vt_share 7_eco: SLVT 4.77 % of 123093 cells (limit 25 %)
   PASS clock_tree 7_eco slow: clk skew 60.0 ps, insertion 300.2 ps; pclk skew 6.5 ps, insertion 59.2 ps (limits 80 and 350 ps)
   PASS clock_tree 7_eco fast: clk skew 44.0 ps, insertion 186.9 ps; pclk skew 3.0 ps, insertion 33.7 ps (limits 80 and 350 ps)
   PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2178 pin access pieces (33.5 um) listed apart
   PASS transitions 7_eco slow: 0 data pins over 100 ps (worst 0.0), 0 clock pins over 60 ps (worst 0.0)
   PASS transitions 7_eco fast: 0 data pins over 100 ps (worst 0.0), 0 clock pins over 60 ps (worst 0.0)
   PASS power_sources: 432 feed points agree with the final grid
   SCAN SHIFT PASS (16 of 16 chains)
   XCHECK PASS
   PASS timing model yampa_rob_func_slow: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 2.05 ps against 3.00 ps
   PASS timing model yampa_rob_func_aged_slow: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 2.23 ps against 3.00 ps
   PASS timing model yampa_rob_func_fast: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 1.40 ps against 3.00 ps
   PASS timing model yampa_rob_func_aged_fast: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 1.40 ps against 3.00 ps

The one miss is the placed cell count, which stays on the pending list with
its classified cause (run 11). ``make signoff`` therefore ends non-zero.

Figures
-------

=======================================  ===============  ===============
figure                                   run 09           run 12
=======================================  ===============  ===============
setup, ``func_aged`` at SS               +76.2 ps         +70.4 ps
hold, fast, fresh and aged               +7.9 ps          +6.5 ps
hold, slow                               +23.5 ps         +22.5 ps
drop VDD / VSS                           2.84 / 2.63 %    2.17 / 2.04 %
power on the workload                    108.4 mW         108.4 mW
clock skew / insertion, slow (own)       68.0 / 296 ps    60.0 / 300 ps
trunk wire off M5 and M6 (own)           8.2 um           0
trunk nets with the spacing rule         0 of 159         171 of 171
placed cells (own)                       130,228          123,093
timing models against the block          -                within 2.2 ps
flow's setup against sign-off's          -18.1 ps         +0.2 ps
=======================================  ===============  ===============

Sign-off judged DRC on 56 of the die's 280 windows, as it does on every run;
the others were not checked.

Worst paths
-----------

Setup, ``func_aged`` at the slow corner (shortened):

.. code-block:: text

   Startpoint: u_rename.d2_q[42]$_DFFE_PP_
   Endpoint: u_operand.fwd_value_q[2][1]$_DFF_P_
     0.2899 ^ u_rename.d2_q[42]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.3782 ^ u_rename.d2_q[42]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     0.4118 ^ rebuffer508/Y (BUFx2_ASAP7_75t_SL)
     ...      14 repair buffers, trees of 11 to 24 loads
     1.2019 ^ _152395_/Y (OAI22xp5_ASAP7_75t_R)
     1.2287 ^ _152848_/Y (OR4x1_ASAP7_75t_L)
     1.2287   data arrival time
     1.3512 ^ u_operand.fwd_value_q[2][1]$_DFF_P_/CLK, behind u_operand.u_capture_gate
    -0.0330   clock uncertainty
     0.0115   clock reconvergence pessimism
    -0.0306   library setup time
     0.0704   slack (MET)

The path runs from the D2 source tags in rename through the forwarding
compare and select into the operand unit's forwarding register: 939 ps of
logic and wire, 36 cells, 14 of them repair buffers on the compare's select
broadcast. The capture register sits behind the operand capture gate and is
clocked 61 ps after the launch register, which the path uses. Logic depth
and the broadcast limit it. The next change would be to duplicate the D2 tag
registers for the forwarding compare, so that each copy drives a quarter of
the compare, and to build that broadcast as a planned tree of large buffers
before placement.

Hold, fast corner, ``func`` and ``func_aged`` (the same path, +6.5 ps in
both):

.. code-block:: text

   Startpoint: u_rename.alias_tag_q[28][6]$_DFFE_PP_
   Endpoint: u_rename.alias_tag_q[31][0]$_DFFE_PP_
     0.1439 ^ u_rename.alias_tag_q[28][6]$_DFFE_PP_/CLK  (clkbuf_leaf_80_clk)
     0.1686 v u_rename.alias_tag_q[28][6]$_DFFE_PP_/QN
     0.1687 v u_rename.alias_tag_q[31][0]$_DFFE_PP_/SI
     0.1687   data arrival time
     0.1655 ^ u_rename.alias_tag_q[31][0]$_DFFE_PP_/CLK  (clkbuf_leaf_80_clk)
     0.0100   clock uncertainty
    -0.0213   clock reconvergence pessimism (fresh), -0.0277 (aged)
     0.0080   library hold time
     0.0065   slack (MET)

A scan link between two registers on the same leaf buffer, with no cell
between them: the launch register's 25 ps clock-to-output against 10 ps of
uncertainty and 8 ps of hold time. The two clock pins share the whole tree,
and the reconvergence credit takes back the early and late spread of it. In
``func_aged`` the aging derate on the clock path is cancelled by the larger
credit, so the slack is the same. It is limited by the scan flop's own fast
clock-to-output, and hold repair leaves it, since the ECO's hold margin is
2 ps. The next change would be a larger hold margin on scan links alone,
which costs about one buffer for each link under it and leaves the
functional paths as they are.
