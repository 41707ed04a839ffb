Run 15: release 1.1 again, with the outputs that the block reads buffered
==========================================================================

Run 14 signed off release 1.1's first commit, but the slow timing models
read the setup of ``apb_penable`` 18.5 to 19.4 ps above the block, and
``make check-models`` failed. This run finds the cause, mends it in the
placement script and signs off the new commit.

Cause
-----

The register of ``apb_pready`` drives the port and, on the same net, an
input of the ``NAND5xp2`` that also reads ``apb_penable``'s input buffer;
its output leads to ``u_apb.ctrl[1:0]``. The timer merges the transitions of a gate's inputs at its output, so the
ramp on ``apb_pready``, set by the load on the port, slows
``apb_penable``'s path behind that gate. The check times the block with
the 5 fF that the constraints give every output; the model's writer cannot
tie an input's setup to another pin's load and times that path at a larger
load. On run 14's layout, in a session set up as the check's, the slack
from ``apb_penable`` fell by 4.5, 12.3 and 19.0 ps with 20, 50 and
92.16 fF on ``apb_pready`` (92.16 fF is the pin's largest load in the
model); at 92.16 fF the block's setup, 147.8 ps, met the model's 147.3 ps.

Six more outputs of run 14's layout had a reader inside on the port's net
(``opnd_ready[7:4]``, ``opnd_tag[15]`` and ``opnd_tag[47]``). The SoC's
load on those pins would have slowed the block's paths through those
readers, which the block's own sign-off timed at 5 fF.

Change
------

Placement now puts a ``BUFx4_ASAP7_75t_L``, held at its size, between the
driver and the port of every output whose net has a reader inside, right
after the input port buffers (commit d933ef1). At that point 105 outputs
have one: ``apb_pready``, ``disp_ready``, lanes of ``opnd_group``,
``opnd_ready``, ``opnd_slot_valid``, ``opnd_tag``, ``ret_code``,
``ret_dst``, ``ret_dst_used`` and ``ret_tag``. In run 14's final layout
only seven of these nets still had a reader beside the port; repair had put
buffers between the others for reasons of its own. The models were
rebuilt (commit c6e2910), and the timing-model row left
``signoff/pending``, which is now empty.

Run
---

Run 15 is ``make signoff SIGNOFF_THREADS=8 SIGNOFF_ARGS=--record THREADS=8
FLOW_THREADS=8`` in a fresh clone of commit c8149e7 with an empty build
folder. It took 43 minutes and ended with status 0. The clone built the
same ``7_eco.def`` as the working tree, and sign-off's ``rebuilt`` check
found the committed views equal to the ones the clone built.

Verdict
-------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 45 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  equiv        6 of 6 items passed, 123 s
   PASS  crossings    7 of 7 items passed, 167 s
   PASS  bench        16 of 16 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 481 s
   PASS  rtl          6 of 6 items passed, 485 s
   PASS  power        4 of 4 items passed, 574 s
   PASS  macros       7 of 7 items passed, 576 s
   PASS  parasitics   3 of 3 items passed, 641 s
   PASS  electrical   25 of 25 items passed, 642 s
   PASS  slack        72 of 72 items passed, 646 s
   PASS  corners      23 of 23 items passed, 648 s
   PASS  ir           2 of 2 items passed, 989 s
   PASS  gatesim      24 of 24 items passed, 993 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  routing      6 of 6 items passed, 1199 s
   PASS  mutants      2 of 2 items passed, 1352 s
   PASS  exceptions   3 of 3 items passed, 1953 s
   PASS  clocks       32 of 32 items passed, 1954 s
   PASS  constrained  33 of 33 items passed, 1955 s
   PASS  sdc          43 of 43 items passed, 1958 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

Own checks
----------

.. code-block:: text

   PASS clock_tree 7_eco fast: clk skew 28.5 ps, insertion 154.6 ps; pclk skew 3.2 ps, insertion 30.6 ps (limits 80 and 350 ps)
   PASS clock_tree 7_eco slow: clk skew 50.8 ps, insertion 258.1 ps; pclk skew 7.3 ps, insertion 52.7 ps (limits 80 and 350 ps)
   PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2181 pin access pieces (50.3 um) listed apart
   PASS power_sources: 432 feed points agree with the final grid
   PASS timing 7_eco yampa_rob_func_aged.sdc fast: setup WNS 263.0 ps TNS 0.0 ps, hold WNS 5.4 ps TNS 0.0 ps
   PASS timing 7_eco yampa_rob_func_aged.sdc slow: setup WNS 76.1 ps TNS 0.0 ps, hold WNS 19.1 ps TNS 0.0 ps
   PASS timing model yampa_rob_func_aged_fast: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 0.55 ps against 3.00 ps
   PASS timing model yampa_rob_func_aged_slow: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 0.84 ps against 3.00 ps
   PASS timing model yampa_rob_func_fast: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 0.55 ps against 3.00 ps
   PASS timing model yampa_rob_func_slow: 35 rows, 6892 figures, 2 asynchronous inputs, largest difference 0.84 ps against 3.00 ps
   PASS transitions 7_eco fast: 0 data pins over 100 ps (highest 80.3 ps at _117171_/A2), 0 clock pins over 60 ps (highest 38.2 ps at clock_macro_buffer_8/A)
   PASS transitions 7_eco slow: 0 data pins over 100 ps (highest 95.8 ps at load_slew148232/A), 0 clock pins over 60 ps (highest 47.5 ps at clkbuf_leaf_15__011126_/A)
   PASS utilization 7_eco: 96922 placed cells (ceiling 98000), synthesized utilization 46.94 % (target 47.0 %), placed 58.40 %
   PASS vt_share 7_eco: SLVT 5.31 % of 96922 cells (limit 25 %)

Scan shift passed on 16 of 16 chains (10,541 registers) and the four-state
check passed. Every model agrees with the block within 0.84 ps in every
port group; ``apb_*`` setup is within 0.1 ps. In a timer session on this layout (the
working tree's, equal to the clone's), no output net has a reader inside
other than its port.

Worst paths
-----------

The worst setup path, +75.9 ps in ``func_aged`` at SS, runs from the read
data of ``u_destination.u_macro`` through 14 gates and repair buffers to the
enable of the clock gate ``u_arf.g_gate[2].u_gate.u_icg``. The gate hangs
on a leaf of the tree's first levels, so its clock arrives 57 ps before
the macro's, which the path pays. It rests on the macro's typical-only
Liberty view and is an estimate. Run 14's worst path, from
``u_writeback.wbp_tag[8]`` into the queue's group compare, is not the worst
here.

The worst hold, +5.4 ps at FF with aging, is the link
``u_status.st_written[246]`` to ``st_slot_valid[245]``, a direct
register-to-register path.

Run 14 against run 15
---------------------

===========================================  ===============  ===============
figure (sign-off unless named)               run 14           run 15
===========================================  ===============  ===============
placed standard cells (own check)            96,983           96,922
repair in placement                          11,729           11,711
repair after placement                       290              447
setup repair cells                           0                0
hold cells                                   2,761            2,473
  on paths from input ports                  1,008            872
port buffers                                 708 (inputs)     813 (708 in, 105 out)
clock tree and macro clock buffers           685              668
standard cell area                           12,813.7 um2     12,706.2 um2
power on the bench workload                  110.8 mW         110.3 mW
  of it in the macros                        72.8 mW          72.8 mW
  leakage                                    1.3 mW           1.3 mW
setup, ``func_aged`` at SS                   +85.1 ps         +75.9 ps
hold, FF aged                                +6.8 ps          +5.4 ps
worst data transition, SS                    97.0 ps          95.7 ps
drop VDD / VSS                               2.17 / 2.07 %    2.17 / 2.07 %
clock skew, slow (own report)                41.6 ps          50.8 ps
routed wire                                  953,455 um       952,221 um
SLVT share (own report)                      6.9 %            5.3 %
timing models, largest difference            19.4 ps          0.84 ps
===========================================  ===============  ===============

The layout changed beyond the 105 buffers: placement is deterministic but
not local, so every later stage took other paths. Setup fell by 9.2 ps and
hold by 1.4 ps, both still met at sign-off; skew rose by 9.2 ps within its
80 ps limit.

After this run, commit e336195 made the model check stop on any output whose
net has a reader inside. ``make check-models`` with it passed on the working
tree's layout, equal to this run's, and failed on run 14's final database,
naming 7 outputs (``apb_pready`` and ``opnd_ready[7:4]`` first). Run 15's
own checks above ran without it.

What was not run: sign-off's DRC judges 56 of the 280 windows, as in runs
12 and 14. The bench was not run at 8 and 16 result cache lines on this
layout's netlist; the RTL is unchanged.
