Yampa-ROB
=========

Yampa-ROB is the value-holding reorder buffer and retirement register file of
an automotive application core. Each cycle it renames a group of four
operations, hands their eight operands to the issue scheduler, takes results
from four writeback buses and retires up to four operations into a 32 x 64-bit
architectural register file. It also carries the load-store unit's 288-bit L2
fill bus through one register stage. The block is hardened flat on ASAP7 at
900 MHz (SS, 0.63 V, 100 C) as `yampa_rob`, with nine 64 x 64 1R1W register
file macros, and is placed twelve times in the SoC.

![Routed layout of run 05: west band with the rename, ARF and operand logic, the two macro columns, the east band and the fill channel](doc/layout.png)

**The block is not signed off.** The last sign-off run (run 05) passed 25
checks and failed three: the static IR drop, one setup endpoint at -3.9 ps
and 17 slow-corner transitions. The project's own checks miss the placed
cell count, the clock trunk layers and two slow transitions.
`signoff/pending` lists each miss with its figure and cause.

RTL freeze
----------

The RTL is frozen at commit 35b362f. Later RTL changes need a reason from a
report, a review or a failing test. The outline follows from 47% on the
frozen synthesized scan netlist at 1.4 to 1:

| item | width (um) | height (um) | area (um2) |
| --- | --- | --- | --- |
| die | 191.4 | 137.2 | 26,260 |
| core | 189.2 | 135.0 | 25,544 |

Targets and results
-------------------

Figures come from sign-off run 05 (`runs/05-eco-and-signoff.rst`) on the
layout of commit 49f58aa unless the row says otherwise. Timing figures
that pass through the macros rest on their typical-only Liberty view and are
estimates.

| target | requirement | measured | met |
| --- | --- | --- | --- |
| core clock, function | 900 MHz (1111 ps), slow aged corner | one endpoint at -3.9 ps in `func_aged` at SS; every other mode and corner met | no |
| hold | fast corner, fresh and aged | met in every mode and corner | yes |
| scan shift | 100 MHz | met in `shift` and `shift_aged` | yes |
| uncertainty, port budgets, drivers, loads | as the limits give | sign-off's sdc check passes | yes |
| clock skew / insertion | 80 ps / 350 ps | 29 ps / 258 ps (sign-off); 42 ps / 281 ps at the slow corner (own report) | yes |
| transition, data / clock | 100 ps / 60 ps | 17 data pins over at SS, worst 148 ps; clock met | no |
| clock trunk layers | M5 and M6 above the last buffer level | 910 um off them, 769 um of it on M7 | no |
| static IR drop | 3 % per rail, 3 mW a macro | VDD 3.51 %, VSS 4.08 % | no |
| routing layers | signals M1 to M7, M8 and M9 power | routing check passes, 0 violations | yes |
| DRC, LVS | no class beyond a stock block's | pass | yes |
| SLVT share | at most 25 % | 5.5 % | yes |
| outline | 1.4 to 1 at 47 % | 191.4 x 137.2 um, 46.9 % on the synthesized netlist | yes |
| placed cells | about 49,000 | 129,928 (81,804 synthesized) | no |
| throughput | 4 dispatched, 4 retired a cycle | 4.0 and 4.0 (bench workload) | yes |
| operand latency | at most 5 cycles | 4 cycles without a conflict (bench) | yes |
| result cache | 4 to 16 lines | 4 lines, the size rule's choice | yes |
| bench, coverage, mutants | pass, 90 % lines and branches | pass; 93 % of the general and 90 % of the control mutants caught | yes |
| gate simulation, equivalence, crossings | pass | pass | yes |
| scan shift, four-state reset check | every chain; no unknown control output | 16 chains, 10,541 registers; pass | yes |
| power | no limit | 109 mW on the bench workload, 72 mW of it in the macros | - |

Using the repository
--------------------

| command | what it does |
| --- | --- |
| `make kit` | writes the graded Liberty set-up into `build/kit` |
| `make synth` | synthesizes the RTL into `build/synth` |
| `make place` | floorplan, power grid, scan, placement, and the floorplan check |
| `make final` | clock tree, routing, ECO, fill, GDS, own reports and pictures |
| `make function` | the sign-off tool's lock, design, bench, coverage and mutant checks |
| `make ci` | what `.ci/run` runs on every landing |
| `make signoff` | every stage from the sources, the sign-off run and the project's own checks |
| `make scan-shift`, `make xcheck` | the scan shift and four-state simulations on the final netlist |

Point `build/` at a folder outside the work tree, for example under
`/var/cache`. The team's synthesis, place-and-route, simulation and
equivalence tools are named only in `tools/`, whose README gives their
versions and the step each one runs. The sign-off tool `signoff` (1.6d) must
be installed; it is the project's sign-off, and only its SIGNOFF PASS counts.

Documents
---------

| document | contents |
| --- | --- |
| `doc/interface.rst` | ports, registers, resets and their cycle timing |
| `doc/microarchitecture.rst` | units, pipeline and the signals between them |
| `doc/plan.rst` | floorplan, clocking, power, sizes and margins |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | notes for the SoC team and the hand-off views |
| `runs/runs.rst` | the run table, with a record of each run that decided something |
