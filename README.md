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

![Floorplan of run 15: the placed cells coloured by the unit they belong to (a cell without a unit in its name takes the unit of most of its neighbours in the netlist), the destination macro at the top of the west band, the operand and retirement macro columns with the logic band between them, and the east band with the fill channel and its fence](doc/floorplan.png)

The routed layout of run 15, with the supply wires left out, is in
`doc/layout.png`.

**Sign-off state.** The block is signed off. Release 1.1 is commit
c8149e7, and `make signoff` from a clean checkout of it ended with SIGNOFF
PASS in run 15 (`runs/15-release-1.1-output-buffers.rst`): 29 checks
passed, and the rest do not apply. Every own check passed too, so `make
signoff` ended with status 0, and `signoff/pending` is empty. The layout
holds 96,922 placed cells, under the ceiling of 98,000. Release 1.0 (commit
ab2aa15, run 12) stays buildable from its commit.

RTL freeze
----------

The RTL was frozen at commit 35b362f. Later RTL changes need a reason from a
report, a review or a failing test; the one since, in commit a862777,
registers every fill bus bit every cycle after review finding R17 showed stale
data. Release 1.1 changes no RTL and no synthesis setting: every change is in
the layout flow. The outline follows from 47% on the synthesized scan netlist
at 1.4 to 1, and the floorplan script now takes this core from its settings:

| item | width (um) | height (um) | area (um2) |
| --- | --- | --- | --- |
| die | 191.8 | 137.2 | 26,308 |
| core | 189.6 | 135.0 | 25,602 |

Release 1.1
-----------

Release 1.1 is commit c8149e7. It keeps the RTL, the synthesized netlist, the
limits, the outline, the macros and their places of release 1.0, and brings
the placed count from 123,093 to 96,922 by changes to the layout flow, each
from a cause that run 13 (`runs/13-repair-by-cause.rst`) records:

- the placer's own repair passes are not kept; they had rebuffered every net
  at a rough placement and left 31,311 buffers;
- every RVT cell takes its LVT twin, and the 1,880 buffers of synthesis are
  taken out before placement;
- the scan flops, which repair may not use, and the other drivers are sized
  for their loads before any net is buffered, and repair adds no buffer
  below `BUFx6f`;
- setup is repaired by sizing first and then on the failing paths alone,
  slews on the routes only where the extracted wires show them, and hold
  on the global routes and in the ECO, no longer right after the tree;
- each input keeps a `BUFx4` at its pin, and so does each output that the
  block also reads inside (105 of them); the other outputs have no port
  buffer, and each scan output has a buffer on a net of its own name;
- the ECO gives each group of far macro clock buffers a repeater of its own
  and legalizes its cells with their neighbours free, and trunks that
  detailed routing took off M5 and M6 are routed alone again.

An earlier commit of release 1.1, 221b585, passed sign-off in run 14
(`runs/14-release-1.1-signoff.rst`), but its slow timing models read the
setup of `apb_penable` 18.5 to 19.4 ps above the block: `apb_pready`'s
register drove the port and a gate on `apb_penable`'s path, and the model
times that path at a larger load on the port than the block's 5 fF. The
buffers on outputs that the block reads came from that (run 15).

Figures come from sign-off run 15 (`runs/15-release-1.1-output-buffers.rst`)
on commit c8149e7 and the project's own checks in the same run, against
release 1.0's run 12. Timing figures that pass through the macros rest on their
typical-only Liberty view and are estimates.

| target | requirement | release 1.1 (run 15) | release 1.0 (run 12) | met |
| --- | --- | --- | --- | --- |
| core clock, function | 900 MHz (1111 ps), slow aged corner | +75.9 ps setup slack in `func_aged` at SS | +70.4 ps | yes |
| hold | fast corner, fresh and aged | +5.4 ps | +6.5 ps | yes |
| scan shift | 100 MHz | met in `shift` and `shift_aged` | met | yes |
| uncertainty, port budgets, drivers, loads | as the limits give | sign-off's sdc check passes | passes | yes |
| clock skew / insertion | 80 ps / 350 ps | 50.8 ps / 258 ps at the slow corner (own report) | 60.0 / 300 ps | yes |
| transition, data / clock | 100 ps / 60 ps | highest data pin 95.7 ps (sign-off), clock 47.5 ps (own report) | 91.9 ps | yes |
| clock trunk layers | M5 and M6 above the last buffer level | no trunk wire off them; 2,181 pin access pieces (50.3 um) | none off them | yes |
| static IR drop | 3 % per rail | VDD 2.17 %, VSS 2.07 % | VDD 2.17 %, VSS 2.04 % | yes |
| routing layers, DRC, LVS | M1 to M7 signals; no class beyond a stock block's | pass | pass | yes |
| SLVT share | at most 25 % | 5.3 % | 4.8 % | yes |
| outline | 1.4 to 1 at 47 %, die at most 26,310 um2 | 191.8 x 137.2 um (26,308 um2), 46.9 % on the synthesized netlist | same | yes |
| placed cells | at most 98,000 (own check) | 96,922 (82,019 synthesized) | 123,093 | yes |
| standard cell area | no limit | 12,706.2 um2 | 13,651.1 um2 | - |
| power | no limit | 110.3 mW, 72.8 mW of it in the macros on the bench workload | 108.4 mW, 72 mW in the macros | - |
| throughput | 4 dispatched, 4 retired a cycle | 4.0 and 4.0 (bench workload) | same | yes |
| bench, coverage, mutants | pass, 90 % lines and branches | pass; 99.7 % lines, 99.2 % branches; 93 % of the general and 90 % of the control mutants caught | pass; 99.7 %, 99.2 %; 93 % and 90 % | yes |
| gate simulation, equivalence, crossings | pass | pass | pass | yes |
| scan shift, four-state reset check | every chain; no unknown control output | 16 chains, 10,541 registers; pass | pass | yes |
| hand-off views | rebuilt equal, models true to the block | rebuilt check passes; every port group of the four models within 0.84 ps | every group within 2.2 ps | yes |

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

Release 1.0's figures stand beside release 1.1's in the table above. Its
flow's own timing read the parasitics that sign-off extracts: +70.6 ps
against sign-off's +70.4 ps, where release 1.1 reads +76.1 ps in the flow and
+75.9 ps at sign-off.

Known weaknesses
----------------

- The placed count, 96,922, is twice the first plan's 49,000 and 1,078
  under the ceiling. The 8-read 4-write ARF, the write queues, the operand
  path, the entry status and the alias table make 82,019 synthesized cells,
  and the layout adds 11,711 repair buffers in placement for the 100 ps
  transition limit and 2,473 hold cells, 872 of them on paths from inputs
  whose minimum delay is 0 (run 15). The plan derives the size unit by
  unit.
- The layout's margins are thin in places: the highest data transition is
  95.7 ps against 100 ps, and hold +5.4 ps (run 15). In run 13's trials,
  densities of 0.72 to 0.85 each left one small failure (a trunk jog, a
  macro clock slew, an ECO buffer chain in a full region) that a flow step
  now mends; another netlist may find a new one.
- Output nets are kept free of readers inside by a rule of the placement
  script. Since commit e336195, after run 15, `make check-models` also fails
  on any output whose net has a reader inside. It passes on the working
  tree's layout, equal to run 15's, and failed on run 14's (7 outputs),
  but run 15's own checks ran without it.
- Every RVT cell of synthesis takes its LVT twin before placement; power
  on the workload rose from 108.4 to 110.3 mW while the cell area fell
  7 %, and the split of that rise was not measured.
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
  other windows were not checked in runs 12, 14 and 15.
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
| `make check-transitions-fails` | weakens the final layout's most loaded data buffer and requires the transition check to fail |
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
