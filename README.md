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

![Floorplan of run 12: the placed cells coloured by the unit they belong to (a cell without a unit in its name takes the unit of most of its neighbours in the netlist), the destination macro at the top of the west band, the operand and retirement macro columns with the logic band between them, and the east band with the fill channel and its fence](doc/floorplan.png)

The routed layout of run 12, with the supply wires left out, is in
`doc/layout.png`.

**Sign-off state.** The block is signed off. Release 1.0 is commit ab2aa15,
and `make signoff` from a clean checkout of it ended with SIGNOFF PASS in
run 12 (`runs/12-release-signoff.rst`): 29 checks passed, and the rest do
not apply. Of the project's own checks, all pass but one, the placed cell
count (123,093 against the first plan's 49,000), which stays open in
`signoff/pending` with its classified cause. `make signoff` therefore ends
with a non-zero status although sign-off passes.

RTL freeze
----------

The RTL was frozen at commit 35b362f. Later RTL changes need a reason from a
report, a review or a failing test; the one since, in commit a862777,
registers every fill bus bit every cycle after review finding R17 showed stale
data. The outline follows from 47% on the synthesized scan netlist at 1.4
to 1:

| item | width (um) | height (um) | area (um2) |
| --- | --- | --- | --- |
| die | 191.8 | 137.2 | 26,308 |
| core | 189.6 | 135.0 | 25,602 |

Release 1.0
-----------

Release 1.0 is commit ab2aa15. What is signed off: the RTL, the routed layout
built from it by `make final`, and the hand-off views that `make handoff`
builds from that layout, in every check of sign-off run 12. What stays open
is one row of `signoff/pending`, the placed cell count (123,093 in run 12,
122,510 at best in run 11), whose cause is classified in
`runs/11-cell-origin-and-correlation.rst`.

The hand-off views are built by `make handoff` into `build/handoff`: the GDS,
the LEF abstract, four Liberty timing models (`func` and `func_aged` at the
slow and fast corners), the routed scan-stitched netlist, the SPEF, each
mode's constraints and the pin order. The LEF, the models and the pin order
are also kept in `views/`, and sign-off's `rebuilt` check proves them equal
to a fresh build. `make check-models` compares each model with the block's
own timing. The integration notes (`doc/integration.rst`) describe every
view, the pin order, the clock latency, the port budgets, the supply feed,
the neighbours' obligations, scan, and the figures that are estimates.

Targets and results
-------------------

Figures come from sign-off run 12 (`runs/12-release-signoff.rst`) on commit
ab2aa15 and the project's own checks in the same run, unless the row says
otherwise. Timing figures that pass through the macros rest on their
typical-only Liberty view and are estimates.

| target | requirement | measured | met |
| --- | --- | --- | --- |
| core clock, function | 900 MHz (1111 ps), slow aged corner | +70.4 ps setup slack in `func_aged` at SS | yes |
| hold | fast corner, fresh and aged | +6.5 ps | yes |
| scan shift | 100 MHz | met in `shift` and `shift_aged` | yes |
| uncertainty, port budgets, drivers, loads | as the limits give | sign-off's sdc check passes | yes |
| clock skew / insertion | 80 ps / 350 ps | 60.0 ps / 300 ps at the slow corner (own report) | yes |
| transition, data / clock | 100 ps / 60 ps | worst data pin 91.9 ps, and no pin within 8.1 ps of its limit (sign-off) | yes |
| clock trunk layers | M5 and M6 above the last buffer level | no trunk wire off them, all 171 trunk nets under the doubled spacing rule; 2,178 pin access pieces (33.5 um), as the plan defines them | yes |
| static IR drop | 3 % per rail | VDD 2.17 %, VSS 2.04 %, fed at the bump pads' contacts | yes |
| routing layers | signals M1 to M7, M8 and M9 power | routing check passes, 0 violations | yes |
| DRC, LVS | no class beyond a stock block's | pass | yes |
| SLVT share | at most 25 % | 4.8 % | yes |
| outline | 1.4 to 1 at 47 %, die at most 26,310 um2 | 191.8 x 137.2 um (26,308 um2), 46.9 % on the synthesized netlist | yes |
| placed cells | about 49,000 (first plan) | 123,093 (82,019 synthesized); 122,510 at best in run 11 | no |
| throughput | 4 dispatched, 4 retired a cycle | 4.0 and 4.0 (bench workload) | yes |
| operand latency | at most 5 cycles | 4 cycles without a conflict (bench) | yes |
| result cache | 4 to 16 lines | 4 lines; the bench passes at 4, 8 and 16 (`make bench-cache`) | yes |
| bench, coverage, mutants | pass, 90 % lines and branches | pass; 99.7 % lines, 99.2 % branches; 93 % of the general and 90 % of the control mutants caught | yes |
| gate simulation, equivalence, crossings | pass | pass | yes |
| scan shift, four-state reset check | every chain; no unknown control output | 16 chains, 10,541 registers; pass | yes |
| hand-off views | rebuilt equal, models true to the block | rebuilt check passes; every model within 2.2 ps of the block (3 ps allowed) | yes |
| power | no limit | 108.4 mW on the bench workload, 72 mW of it in the macros | - |

The flow's own timing now reads the parasitics that sign-off extracts: its
worst setup slack was 70.6 ps against sign-off's +70.4 ps in run 12.

Known weaknesses
----------------

- The placed count is 2.5 times the first plan. The 8-read 4-write ARF, the
  write queues, the operand path, the entry status and the alias table make
  82,019 synthesized cells, and placement repair added 31,402 buffers for
  the 100 ps transition limit and timing in run 11. The plan now derives the size
  unit by unit.
- The macros have typical Liberty views only, so every path and the drop
  through them are estimates. Sign-off adds 3 mW to each macro's own
  Liberty power, so the drop analysis carries 72 mW of macros.
- The Liberty models carry the aging derate on their setup, hold and
  minimum period arcs only; the clock-to-output and clock tree arcs are at
  library delay in all four models.
- The flow's timer propagates the tie cells' constants and times no slew on
  tied nets, which sign-off does. One buffer for 64 tied macro pins showed
  300 ps of slew at sign-off only (run 11); the own transition check cannot
  see such a net.
- Sign-off's DRC runs the kit's deck on 56 of the die's 280 windows; the
  other windows were not checked in run 12.
- The router's port timing reads 18 to 40 ps pessimistic against
  sign-off's, so the ECO repairs some port paths that need nothing.
- Four mutants survive as equivalent under the specification: two reset
  values in the register handshakes, which the specification bounds only
  from above; `opnd_group` and its neighbours while `opnd_valid` is low; and
  an extra macro read enable.
- The `killcredit` run issues each operation one to five cycles before its
  writeback, a simpler scheduler than a core's.
- The reuse test cannot tell whether fewer than the eight spare ROB groups
  would be safe; the margin rests on the count in the unit notes.

Verification
------------

Sign-off runs the bench's twelve runs, listed in `design.json`, on the block
as built, with four result cache lines. To run the whole regression at
another size, use `make bench-cache CACHE_ENTRIES=8`, with any size from 4
to 16. The command builds the block with that many lines and runs the
twelve runs, four at a time (`BENCH_JOBS=n` changes that), printing PASS or
FAIL and the log's path as each run finishes. Each run first measures the
cache size at the block's ports, sizes its reference model from it, and
fails if the measurement differs from `CACHE_ENTRIES`. You find one log per
run in `build/bench-cache/CACHE_ENTRIES/`, and the command exits non-zero if
any run fails. On the RTL of release 1.0 every run passed at 4, 8 and 16
lines.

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
| `make handoff` | every hand-off view from the final layout into `build/handoff` (`make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`, `pins` build one each) |
| `make views-update` | copies the built LEF, Liberty models and pin order into `views/` |
| `make check-models` | each Liberty model against the block's own timing at its corner and mode |
| `make signoff` | every stage from the sources, the hand-off views, the sign-off run and the project's own checks |
| `make scan-shift`, `make xcheck` | the scan shift and four-state simulations on the final netlist |
| `make bench-cache CACHE_ENTRIES=n` | the bench's runs on the block built with n result cache lines |
| `make synth-units` | each RTL unit synthesized alone, with a table in `build/units` |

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
