Run 04: first full layout of the frozen RTL
===========================================

The frozen RTL (commit 35b362f, four cache lines) was synthesized, placed,
given its clock tree, routed, filled and merged to GDS by ``make final``.
Synthesis is repeatable: a second synthesis gave the same netlist byte for
byte.

=========================================  ===================
figure                                     value
=========================================  ===================
synthesized cells / cell area              81,804 / 9,876 um2
utilization on the synthesized netlist     46.91 %
die / core                                 191.4 x 137.2 um / 189.2 x 135.0 um
placed cells (no fill or tap)              130,419
placed utilization                         63.13 %
clock skew / insertion, slow corner        58 ps / 300 ps
setup WNS, slow aged (flow extraction)     -55.2 ps, TNS -362 ps
hold WNS, slow / fast                      +21.7 ps / +5.2 ps
router violations                          0
static drop VDD / VSS                      2.34 % / 2.19 %
transitions over the limit, slow corner    28 data pins, 13 clock pins
SLVT share                                 9.9 %
=========================================  ===================

A layout of the same flow on an earlier netlist read +50 ps of setup slack in
the flow and passed sign-off's slack check in every mode and corner, so the
setup figure moves by tens of picoseconds from run to run. The remaining
setup paths and the transitions go to the ECO stage, which repairs the
routed database and routes the changed nets again.

The placed count stays far over the planned 49,000 cells. The project's own
utilization report fails on it, and the pending list carries it.
