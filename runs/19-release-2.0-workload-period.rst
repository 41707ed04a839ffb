Run 19: release 2.0's first clean-checkout sign-off, stopped at the power workload
==================================================================================

Run 19 was ``make signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record THREADS=8
FLOW_THREADS=8`` in a fresh clone of commit 8137112 with an empty build
folder. The flow built layout D of run 18 again, and its ``7_eco.def``
equals the working tree's byte for byte. Every own check of the flow passed.
Sign-off of the 1 GHz configuration failed its power check:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 1146 s
           error run: the workload's power is not known (period/clk: the workload test=workload,seed=1 runs clk at 1.112 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.wo
   FAIL  power        3 of 4 items passed, 1146 s
           fail period/clk: the workload test=workload,seed=1 runs clk at 1.112 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload

The bench takes its clock period from the design description, whose clock
is the 900 MHz figure, so the workload ran at 1.112 ns while the 1 GHz mode
is signed off at 1 ns, and the drop analysis had no power to spread. The
fix is in the 1 GHz configuration alone (commit ce8a281): its power workload
is the same run with ``+period_ns=1.0``, which the bench reads before the
period that sign-off appends. The run was stopped after 49 minutes, during
the 1 GHz sign-off, since its verdict could no longer pass. These checks had
passed by then:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  crossings    7 of 7 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  macros       7 of 7 items passed, 731 s
   PASS  equiv        6 of 6 items passed, 862 s
   PASS  coverage     3 of 3 items passed, 953 s
   PASS  parasitics   3 of 3 items passed, 1142 s
   PASS  rtl          6 of 6 items passed, 1142 s
   PASS  electrical   25 of 25 items passed, 1143 s
   PASS  slack        72 of 72 items passed, 1147 s
   PASS  corners      23 of 23 items passed, 1148 s
   PASS  bench        16 of 16 items passed, 1175 s
   PASS  routing      6 of 6 items passed, 1535 s
   PASS  gatesim      24 of 24 items passed, 2194 s
   PASS  drc          3 of 3 items passed, 2328 s

Mutants, the constraint checks, the clocks check, the goals and the record
of the 1 GHz configuration, all of the 900 MHz configuration, and the own
checks after sign-off did not run.

One slip during the run: a ``make port-groups`` call that named this run's
folder as ``FLOW_DIR`` re-ran the stages ``2_power`` and ``3_scan`` there
while sign-off was running, because the stage hashes hold the folder's
path. It was stopped as ``4_place`` started, before that stage wrote any
output. The rewritten files equal the run's own outputs byte for byte, and
the hash files were put back to the run's content and dates. Sign-off reads
the synthesized netlist, ``7_eco.def`` and ``7_eco.gds``, none of which was
touched. Reports of the release layout are now taken in the working tree,
whose layout equals it.
