Run 09: full sign-off with --record
===================================

Run 09 is ``make signoff SIGNOFF_ARGS=--record`` on the layout of run 08,
after the bench change that copies live writeback tags onto idle buses
(commit 6022e3a). Every flow stage was up to date by content, so the layout
is run 08's. The run took 92 minutes on 8 threads and wrote
``runs/signoff.csv``, which later runs' ``record`` check compares with.
Its verdict lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 124 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  structure    7 of 7 items passed, 153 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  macros       7 of 7 items passed, 192 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  crossings    7 of 7 items passed, 446 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  lvs          7 of 7 items passed, 926 s
   PASS  rtl          6 of 6 items passed, 1150 s
   PASS  parasitics   3 of 3 items passed, 1672 s
   PASS  electrical   25 of 25 items passed, 1672 s
   PASS  slack        72 of 72 items passed, 1682 s
   PASS  corners      23 of 23 items passed, 1693 s
   PASS  power        4 of 4 items passed, 1772 s
   PASS  ir           2 of 2 items passed, 2176 s
   PASS  routing      6 of 6 items passed, 2594 s
   PASS  gatesim      24 of 24 items passed, 2599 s
   PASS  drc          3 of 3 items passed, 2802 s
   PASS  mutants      2 of 2 items passed, 2915 s
   PASS  exceptions   3 of 3 items passed, 5372 s
   PASS  clocks       32 of 32 items passed, 5374 s
   PASS  constrained  33 of 33 items passed, 5375 s
   PASS  sdc          43 of 43 items passed, 5381 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal run 08's (setup +76.2 ps, hold +7.9 ps, 108.4 mW, IR drop
2.84 % and 2.63 %). The mutant that survived run 08 is caught; the four that
remain are listed in the README as equivalent under the specification. The
scan shift (16 of 16 chains) and four-state checks passed on the same
netlist. ``make signoff`` still exits non-zero, because two of the project's
own checks fail, as ``signoff/pending`` lists: 130,228 placed cells, and
8.2 um of clock trunk on M4 at three pins.
