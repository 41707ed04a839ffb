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

![Floorplan of run 11: the placed cells coloured by the unit they belong to (a cell without a unit in its name takes the unit of most of its neighbours in the netlist), the destination macro at the top of the west band, the operand and retirement macro columns with the logic band between them, and the east band with the fill channel and its fence](doc/floorplan.png)

The routed layout of run 11, with the supply wires left out, is in
`doc/layout.png`.

**Sign-off state.** Sign-off run 09 (`runs/09-signoff-record.rst`) ended
with SIGNOFF PASS: 28 checks passed, and the rest do not apply. The
project's own checks still miss two targets, both listed in
`signoff/pending`: the placed cell count (130,228 against about 49,000) and
8.2 um of clock trunk wire on M4 next to three pins.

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

Targets and results
-------------------

Figures come from sign-off runs 08 and 09 on one layout
(`runs/08-trunks-grid-signoff.rst`, `runs/09-signoff-record.rst`) and the
project's own checks on it, unless the row says otherwise.
Timing figures that pass through the macros rest on their typical-only
Liberty view and are estimates.

| target | requirement | measured | met |
| --- | --- | --- | --- |
| core clock, function | 900 MHz (1111 ps), slow aged corner | +76.2 ps setup slack in `func_aged` at SS | yes |
| hold | fast corner, fresh and aged | +7.9 ps | yes |
| scan shift | 100 MHz | met in `shift` and `shift_aged` | yes |
| uncertainty, port budgets, drivers, loads | as the limits give | sign-off's sdc check passes | yes |
| clock skew / insertion | 80 ps / 350 ps | 68 ps / 296 ps at the slow corner (own report); port registers within 12.5 ps of their mean (sign-off) | yes |
| transition, data / clock | 100 ps / 60 ps | worst 83 ps / 27 ps (sign-off) | yes |
| clock trunk layers | M5 and M6 above the last buffer level | 8.2 um off them, three M4 pieces of 2.4 to 3.2 um at clock gate and repeater pins | no |
| static IR drop | 3 % per rail, 3 mW a macro | VDD 2.84 %, VSS 2.63 %, fed at the bump pads' contacts | yes |
| routing layers | signals M1 to M7, M8 and M9 power | routing check passes, 0 violations | yes |
| DRC, LVS | no class beyond a stock block's | pass | yes |
| SLVT share | at most 25 % | 6.0 % | yes |
| outline | 1.4 to 1 at 47 % | 191.8 x 137.2 um, 46.9 % on the synthesized netlist | yes |
| placed cells | about 49,000 | 130,228 (82,028 synthesized) | no |
| throughput | 4 dispatched, 4 retired a cycle | 4.0 and 4.0 (bench workload) | yes |
| operand latency | at most 5 cycles | 4 cycles without a conflict (bench) | yes |
| result cache | 4 to 16 lines | 4 lines, the size rule's choice | yes |
| bench, coverage, mutants | pass, 90 % lines and branches | pass; 99.7 % lines, 99.2 % branches; 90 % of the general and 90 % of the control mutants caught | yes |
| gate simulation, equivalence, crossings | pass | pass | yes |
| scan shift, four-state reset check | every chain; no unknown control output | 16 chains, 10,541 registers; pass | yes |
| power | no limit | 108.4 mW on the bench workload, 72 mW of it in the macros | - |

Known weaknesses
----------------

- The placed count is 2.7 times the plan. The write queues, the 8-read
  4-write ARF and the entry bits make 82,028 synthesized cells, and about
  43,000 buffers meet the 100 ps transition limit and the clock. Turning off
  the placer's own repair only moved them to the repair after the clock tree
  (run 07).
- The macros have typical Liberty views only, so every path and the drop
  through them are estimates. Sign-off adds the required 3 mW to each
  macro's own Liberty power, so the drop analysis carries 72 mW of macros
  where the requirement takes 27 mW.
- The VDD drop passes by 0.16 %, at `u_destination`.
- Four mutants survive as equivalent under the specification: two reset
  values in the register handshakes, which the specification bounds only
  from above; `opnd_group` and its neighbours while `opnd_valid` is low; and
  an extra macro read enable.
- The bench's `apb` run probes the result cache with four lines and fails
  at 8; the other runs pass at 8 and 16 lines (`+cache_lines`, run locally
  with the top's default changed, not in the regression).
- The `killcredit` run issues each operation one to five cycles before its
  writeback, a simpler scheduler than a core's.
- The reuse test cannot tell whether fewer than the eight spare ROB groups
  would be safe; the margin rests on the count in the unit notes.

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
