Run 03: result cache size
=========================

``RESULT_CACHE_ENTRIES`` is set from synthesis so that the placed cell count
comes nearest 49,000. Synthesis of the RTL at two states (the first full RTL, and the RTL after
the first timing fixes) gave:

=======  =============  =============
lines    RTL b86bb4b    later RTL
=======  =============  =============
4        90,677         81,804
8        95,618         86,848
16       103,232        94,086
=======  =============  =============

Every size is far above the target, so the rule takes the smallest, four
lines (commit d6a4b1b). The bench's workload still retires four operations a
cycle, because throughput does not depend on the cache.
