Run 17: the bench at 8 and 16 result cache lines, releases 1.2 and 1.3
======================================================================

Sign-off runs the bench at the RTL's default of four result cache lines.
Releases 1.1 and 1.2 keep release 1.0's RTL, on which every run had passed
at 4, 8 and 16 lines; release 1.3's patched RTL and bench had run at four
lines only. This run fills that gap. It is simulation only, on the RTL;
no layout was built.

``make bench-cache`` now takes the design description and the log folder
as variables, and ``make eco-bench-cache CACHE_ENTRIES=n`` runs release
1.3's patched bench on the patched RTL with it. Each run measures the
cache size at the ports and fails unless it finds the size asked for.

Commands, in the working tree on the commit that added
``eco-bench-cache``, four runs at a time:

.. code-block:: text

   make bench-cache CACHE_ENTRIES=8        12 of 12 runs passed with 8 result cache lines
   make bench-cache CACHE_ENTRIES=16       12 of 12 runs passed with 16 result cache lines
   make eco-bench-cache CACHE_ENTRIES=8    12 of 12 runs passed with 8 result cache lines
   make eco-bench-cache CACHE_ENTRIES=16   12 of 12 runs passed with 16 result cache lines

Every log ends in ``BENCH PASS`` and reads, for example at 16 lines::

   result cache: 16 lines measured at the ports (misses 0 and 0), 16 expected

To see that the patched bench still sees the change at another size, its
runs were also made on release 1.2's RTL at 8 lines (``make bench-cache
BENCH_DESIGN=build/eco/src/design.json
BENCH_CACHE_DIR=build/eco/bench-cache-base CACHE_ENTRIES=8``). The two
``apb`` runs failed, as at four lines::

   bench-cache: run 10 of 12  FAIL  test=apb,seed=1
   bench-cache: run 11 of 12  FAIL  test=apb,seed=2
   bench-cache: 10 of 12 runs passed with 8 result cache lines

Not run: coverage and mutants at 8 and 16 lines, and the bench on a
netlist built at those sizes.
