Yampa-ROB
=========

Yampa-ROB is the value-holding reorder buffer and retirement register file of
an automotive application core. Each cycle it renames a group of four
operations, hands their eight operands to the issue scheduler, takes results
from four writeback buses and retires up to four operations into a 32 x 64-bit
architectural register file. It also carries the load-store unit's 288-bit L2
fill bus through one register stage. The block is hardened flat on ASAP7 as
`yampa_rob`, with nine 64 x 64 1R1W register file macros, and is placed
twelve times in the SoC. It has two layouts of one netlist, the full-size layout
of release 2.0 and the compact derivative of release 2.1, and each serves
two speed grades at SS, 0.63 V, 100 C: 1 GHz and 900 MHz. Release 2.2
repairs three reset bugs in the RTL and lays both layouts out again.

![Floorplan of release 2.2's full-size layout (run 23): the placed cells coloured by the unit they belong to (a cell without a unit in its name takes the unit of most of its neighbours in the netlist), the 38 spare cell groups in magenta, the destination macro at the top of the west band, the operand and retirement macro columns with the logic band between them, and the east band with the fill channel and its fence](doc/floorplan.png)

The routed full-size layout of release 2.2, with the supply wires left out,
is in `doc/layout.png`, and release 1.3's floorplan, with the spare cells that its
change uses in yellow, in `doc/floorplan_1.3.png`. The compact derivative's
floorplan and routed layout (run 23) are in `doc/floorplan_c.png` and
`doc/layout_c.png`.

**Sign-off state.** Release 2.2 is commit a037a23, signed off in run 23
(`runs/23-release-2.2.rst`). `make signoff SIGNOFF_ARGS=--record` from a
clean checkout of that commit, with an empty build folder, built both
layouts and gave SIGNOFF PASS (29 checks passed) for each of
`yampa_rob_1g`, `yampa_rob`, `yampa_rob_c_1g` and `yampa_rob_c`; every own
check of both layouts, the counter proof and the reset window bench passed,
and the make exited 0. Release 2.1's sign-offs (run 22) stand for commit
7a31d40 and no longer for the mainline.

Releases 1.2 and 1.3 are signed off, both from commit 2e3bea0. In run 16
(`runs/16-release-1.2-and-1.3.rst`), `make signoff` from a clean checkout of
that commit ended with SIGNOFF PASS for release 1.2 (29 checks passed) and
for the release 1.3 ECO (30 checks passed, `frozen` among them with no cell
added, removed, moved or resized), and every own check passed on both
layouts. Releases 1.0 (commit ab2aa15) and 1.1 (commit c8149e7) stay
buildable from their commits.

RTL freeze
----------

The RTL was frozen at commit 35b362f. Later RTL changes need a reason from a
report, a review or a failing test. In commit a862777 every fill bus bit is
registered every cycle, after review finding R17 showed stale data. Releases
1.1 and 1.2 change no RTL and no synthesis setting. Release 1.3's change of
`u_csr` was a patch applied to a copy, and release 2.0 folds it into the
sources. Release 2.2 changes retirement, the APB slave, `u_csr` and the
handshakes for three reset bugs that bench runs found (commits b7553a3 and
b88f4ed). The patches and scripts of release 1.3's metal-only ECO stay in
`eco/`, outside the build; they run at commit 2e3bea0. The outline follows from 47% on the synthesized scan netlist at 1.4 to 1:

| item | width (um) | height (um) | area (um2) |
| --- | --- | --- | --- |
| die | 191.8 | 137.2 | 26,308 |
| core | 189.6 | 135.0 | 25,602 |

Release 2.2: the reset repairs
------------------------------

Release 2.2 mends three bugs where a reset meets traffic, in one RTL change
set, and lays out both layouts again in all layers from it.

- Retirement. The first `clk` edge of a core reset wrote the ARF for the
  run that R1 held while it cleared `ret_valid`, so after a warm reset the
  ARF held results that `ret_*` never reported. The R1 ARF write now
  carries the reset (`yampa_rob_retire`); the alias table and the entry
  state are reset at that edge anyway.
- APB reset. The `core_alive` synchronizer and both acknowledge
  synchronizers were cleared by the APB reset, so a core register access
  in the first three `pclk` cycles after `presetn` ended with PSLVERR. The
  APB side now holds core register accesses and both handshake starts
  until its synchronizers hold samples taken after its reset.
- Core reset. A four-cycle `rst_n` pulse could pass unseen by the APB
  side, and the core then served a still-high request again and reloaded
  `ack_data` under the APB side's sampling edge. After a reset the
  acknowledging side now serves no request until it has seen the request
  low, and `core_alive` stays low until both handshakes have; the APB side
  withdraws what the reset met (the access ends with PSLVERR, the
  configuration request is raised again). The requesting side loads its
  request data only as the request rises.

The interface page's Resets section gives, in `pclk` edges from the edges
of each reset pin, which core register accesses end with PSLVERR, which
may end either way and from when accesses work again, and for how long an
access is held after `presetn` rises. The locked bench and model fail the
reset runs on release 2.1's RTL and pass all twelve runs on release 2.2's;
`make reset-windows` checks the page's leaving-reset rules on the RTL, and
`make reset-windows-fails` sees that bench fail with each repair taken back
(run 23). The counter proof passes again on the new `u_csr`.

In the first layout of the change the reset reached the alias clear too,
and timing-driven placement followed the new path: the derivative's placed
wire rose 13.5 % and its cell count went over the ceiling. Qualifying only
the ARF write brought it back (run 23). The ECO now puts a buffer beside a
data driver that its slew repair cannot mend, which one OAI221xp5 of the
full-size layout needed. The derivative's first routed layout of the
repaired netlist did not close at the foot of macro column A, where 20 to
55 shorts, most on M6, stayed around the column's south-west corner and
two gated clock trunks were routed again round after round; cutting the
global router's capacity there moved the trunks or the shorts (run 23,
trials A to D). The floorplan now takes boxes from the layout settings that
global placement keeps nearly free of cells, and the derivative lists the
channel under column A (trial E). Release 2.2 keeps every outline, macro
place, pin and pin order: each layout's LEF and pin order equal release
2.1's, and its four timing models are new (`views/`, `views/yampa_rob_c/`).
The full-size layout's stage DEFs are recorded as release 2.2's digests
(`make check-layout-digest`).

| figure (run 23, sign-off unless it says own) | requirement or aim | full-size layout | derivative |
| --- | --- | --- | --- |
| setup, `func_aged` at SS, 1 GHz | 0 | +6.5 ps | +55.5 ps |
| setup, `func_aged` at SS, 900 MHz | 0 | +117.5 ps | +160.2 ps |
| hold, `func_aged` at FF | at least +9 ps (aim) | +6.9 ps | +9.0 ps |
| highest data transition, 1 GHz | at most 100 ps, 92 to 93 ps aim | 97.3 ps (own 96.6 ps) | 96.9 ps |
| highest clock transition (own report) | at most 60 ps | 53.3 ps | 59.6 ps |
| skew / insertion at SS (own report) | 80 / 350 ps | 47.1 / 263.6 ps | 49.8 / 261.4 ps |
| port register clock arrival against 1.3, SS / FF (own) | within 5 ps | -3.4 / -2.9 ps | no reference |
| clock trunk layers (own) | M5 and M6 | no trunk wire off them | same |
| placed cells, spares included | at most 98,000 | 97,807 | 97,129 |
| spare groups (own) | 38 unused | 38 unused | 38 unused, every register within 19.04 um |
| SLVT share (own) | at most 25 % | 7.04 % | 6.74 % |
| standard cell area | no limit | 13,149.3 um2 | 12,939.8 um2 |
| power on the workload, 1 GHz / 900 MHz | no limit | 124.5 / 112.1 mW | 123.1 / 110.9 mW |
| leakage | no limit | 1.34 mW | 1.32 mW |
| static drop VDD / VSS, 1 GHz | 3 % per rail | 2.39 / 2.30 % | 2.30 / 1.61 % |
| static drop VDD / VSS, 900 MHz | 3 % per rail | 2.16 / 2.07 % | 2.07 / 1.45 % |
| signal wire | no limit | 969,305 um | 933,990 um |
| timing models against the block (own) | within 3 ps | within 0.81 ps, both grades' constraints | within 0.84 ps, both grades' constraints |
| scan shift, four-state check (own) | every chain | 16 chains, 10,541 registers; pass | 16 chains, 10,545 registers; pass |

Release 2.1's figures (run 22) stand in its section below. Run 23's record
gives the cells by class and the trials of both layouts.

Release 2.1: the compact derivative
-----------------------------------

Release 2.1 is commit 7a31d40 (`make signoff`, run 22). It adds a second
layout of release 2.0's netlist for the cost-reduced SoC, on a 55% outline: die 177.174 x 127.17 um
(22,531 um2, 14.4% less than release 2.0), core 463 rows by 3,241 sites.
Function, ports, pin order and cycle timing are release 2.0's, and no RTL
changed. Its outline, pin places and clock latency are its own, so it is
not a drop-in for release 2.0; its views are in `views/yampa_rob_c/` and
name the cell `yampa_rob`. It signs off at 1 GHz (`signoff/yampa_rob_c_1g.toml`)
and at 900 MHz (`signoff/yampa_rob_c.toml`), each with its locked limits,
whose die area goal is at most 22,540 um2.

Both layouts share every script. What differs is one settings file each in
`flow/layouts/` (outline, bands, macro column origin, fill channel, clock
pin, density plan, grid offsets, spare grid, clock references), and each
has its own build, hand-off, check and views folders. `LAYOUT=yampa_rob_c`
selects the derivative in any layout target. Release 2.0's eight stage DEFs,
rebuilt from this commit, equal a rebuild of 229da91 byte for byte (`make
check-layout-digest`), so release 2.0 is unchanged.

The plan's first bands took the width mostly from the west band; the first
placement trial showed that the west band then spilled its cells across
macro column A, whose nets overflowed in global route (run 21). Release
2.0's east band is 10% full and its logic band half full, so the derivative
takes 9.8 um from the east band, 2.2 um from the logic band and 2.6 um from
the west band, caps the logic and east bands during global placement, and
places at 0.76. The accepted trial (11) fills 79.7% of the west band's rows
after placement repair, with no overflow. Three fixes in the shared ECO
came from the derivative's routed trials, and leave release 2.0's layout
unchanged: it sizes output port drivers too, repairs hold again after its
driver sizing, and repairs the data slews that its own new routes leave
over 100 ps.

| figure (run 22, sign-off unless it says own) | requirement or aim | derivative | release 2.0 |
| --- | --- | --- | --- |
| die, core | die at most 22,540 um2 | 177.174 x 127.17 um (22,531 um2), core 21,878.5 um2 | 191.808 x 137.16 um (26,308 um2), core 25,602.5 um2 |
| utilization, synthesized / placed | 55% / none | 55.01% / 69.0% | 47.01% / 58.3% |
| setup, `func_aged` at SS, 1 GHz | 0 | +44.5 ps | +50.5 ps |
| worst output, 1 GHz | 0 | +203.4 ps (`cred_return`) | +187.8 ps (`cred_return`) |
| hold, `func_aged` at FF | at least +9 ps | +9.0 ps | +9.1 ps |
| highest data transition | at most 93 ps | 98.3 ps (own report 94.8 ps) | 92.0 ps |
| clock transition (own report) | at most 60 ps | 58.0 ps | 43.7 ps |
| skew / insertion at SS (own report) | 80 / 350 ps | 49.9 / 266.0 ps | 40.4 / 255.9 ps |
| clock trunk layers | M5 and M6 | no trunk wire off them | same |
| placed cells, spares included | at most 98,000 | 97,812 | 96,924 |
| spare groups, farthest register | 38 unused, 20 um | 38 unused, 19.44 um | 38 unused, 46.37 um (no aim) |
| SLVT share | at most 25% | 10.7% | 8.2% |
| standard cell area | no limit | 12,870.8 um2 | 12,685.2 um2 |
| power on the workload, 1 GHz / 900 MHz | no limit | 123.4 / 111.1 mW | 122.1 / 109.9 mW |
| setup, `func_aged` at SS, 900 MHz | 0 | +155.5 ps | +161.5 ps |
| leakage | no limit | 1.42 mW | 1.36 mW |
| static drop VDD / VSS, 1 GHz | 3% per rail | 2.31 / 1.61% | 2.40 / 2.30% |
| static drop VDD / VSS, 900 MHz | 3% per rail | 2.08 / 1.45% | 2.16 / 2.07% |
| signal wire | no limit | 947,936 um | 895,627 um |
| timing models against the block (own) | within 3 ps | within 0.94 ps, both grades' constraints | within 0.86 ps |
| scan shift, four-state check (own) | every chain | 16 chains, 10,541 registers; pass | same |

Release 2.0's column is run 22's, which equals run 20's, and the
spare distance of its layout is measured for comparison only. Run 22's
record gives the cells by class, the row fill by band and the wire by
layer of both layouts.

What is open: the highest data transition, 98.3 ps in sign-off (94.8 ps by
the flow's own report) against the 93 ps aim, is listed in
`signoff/pending` after three attempts (run 21).

Release 2.0
-----------

Release 2.0 is commit ce8a281 (`make signoff`). It is one new layout in all
layers, signed off at 1 GHz (`signoff/yampa_rob_1g.toml`, the 1 GHz limits)
and at 900 MHz (`signoff/yampa_rob.toml`, release 1.x's limits), and a
drop-in for release 1.3:

- It carries release 1.3's function, now folded into the sources: the
  interface page's Registers section, the bench and model, which equal the
  locked ones, and `u_csr`. No other RTL changed, and every port keeps
  release 1.3's cycle timing.
- The outline, macro places, pins and pin order are release 1.2's. The LEF
  and the pin order in `views/` are release 1.2's files, and `make
  check-views-same` holds every build to them byte for byte.
- The mean clock arrival at the 1,459 port registers is within 0.7 ps of
  release 1.3's at both corners (own clock tree report, 5 ps allowed).
- The four timing models are new, and the same for both grades.

The two grades differ in the core period alone: the port budgets keep their
share of the period (40 % for dispatch and operands, 45 % for retirement and
fill out, 50 % for fill in, 55 % for writeback and credits), and the four
1 GHz mode files differ from the 900 MHz ones in the period. Synthesis keeps
release 1.2's settings and 900 MHz constraints, and the layout is built at
1000 ps.

Release 1.2's flow and floorplan closed 1 GHz at the first routed layout
(run 18). Its first placement failed 402 endpoints at 1000 ps, every one of
them on the fan-out of one register, `u_operand.first_q`, which the setup
repair after the clock tree sizes and buffers. Two fixes followed, both in
the ECO stage: the clock root is swapped for a smaller buffer, which moves
every register's clock alike and puts the port registers within 1 ps of
release 1.3's arrival, and the driver sizing for the 92 ps transition aim
now sees the scan enable tree, which the function constraints' case
analysis had hidden. No SLVT step, useful skew or placement change was
needed, and none was made. The first clean-checkout sign-off (run 19)
stopped at the 1 GHz power check, because the bench's workload ran at the
design description's 900 MHz period; the 1 GHz configuration now runs it at
1 ns, and run 20 passed.

| figure (run 20; release 1.2 from run 16) | requirement or aim | release 2.0 | release 1.2 |
| --- | --- | --- | --- |
| setup, `func_aged` at SS, 1 GHz | 0 | +50.5 ps | -4.5 ps (open timer) |
| setup, `func_aged` at SS, 900 MHz | 0 | +161.5 ps | +106.5 ps |
| worst output, `func_aged` at SS, 1 GHz | 0 | +187.8 ps (`cred_return`) | not timed |
| hold, `func_aged` at FF | at least +9 ps | +9.1 ps | +9.1 ps |
| highest data transition | at most 93 ps | 92.0 ps | 92.4 ps |
| skew / insertion at SS (own report) | 80 / 350 ps | 40.4 / 255.9 ps | 39.5 / 256 ps |
| port register clock arrival against 1.3, SS / FF | within 5 ps | -0.5 / +0.7 ps | 0 / 0 |
| clock trunk layers | M5 and M6 | no trunk wire off them | same |
| placed cells, spares included | at most 98,000 | 96,924 | 97,569 |
| spare groups | 38, unused | 38, unused | 38, unused |
| SLVT share | at most 25 % | 8.2 % | 5.4 % |
| standard cell area | no limit | 12,685.2 um2 | 12,900.7 um2 |
| power on the workload, 1 GHz / 900 MHz | no limit | 122.1 / 109.9 mW | not measured / 110.9 mW |
| leakage | no limit | 1.36 mW | 1.30 mW |
| static drop VDD / VSS, 1 GHz | 3 % per rail | 2.40 / 2.30 % | not measured |
| static drop VDD / VSS, 900 MHz | 3 % per rail | 2.16 / 2.07 % | 2.17 / 2.07 % |
| signal wire | no limit | 895,627 um | 964,758 um |
| timing models against the block | within 3 ps | within 0.86 ps, both grades | within 0.91 ps |
| bench, coverage, mutants | pass, 90 % | pass; 99.7 % lines, 99.2 % branches; 93 % and 90 % of mutants | same |
| scan shift, four-state check | every chain | 16 chains, 10,541 registers; pass | pass |

Timing through the macros rests on their typical-only view and is an
estimate, and so are power and drop. Release 1.2's 1 GHz setup comes from
the open timer on its routed layout, which gives sign-off's own +50.5 ps on
release 2.0. Run 20's record gives the cells by class, the worst path of
each port group, and the same figures for release 1.3.

Nothing of release 2.0's targets is open. Its weaknesses stand below.

Release 1.3
-----------

Release 1.3 is commit 2e3bea0 too, where `make signoff` builds release 1.2
and then its change: a metal-only ECO on release 1.2's routed layout, so
that any access to `CONFLICT[b]`, read or write, returns the count and
restarts the counter from that cycle's event, and a counter read at
intervals loses no event. At that commit the change is a patch set in `eco/`
(specification, model, bench, RTL of `u_csr`) that make applies to a copy,
and the stage `8_metal_eco` rewires release 1.2's routed database onto 13
spare cells. Build releases 1.2 and 1.3 from a checkout of that commit,
with the locked bench and model of their time, which are the files in its
`tb/`. Run 16 is their record.

The LEF and the pin order of release 1.3 equal release 1.2's byte for
byte, and its four timing models were rebuilt from the ECO layout. Its
bench checks exact interval counts on every bank, a read and a write racing
a count and back-to-back reads inside its two `apb` runs. Both runs failed
on release 1.2's RTL in run 16. That bench and its model are now the
mainline's.

| figure (sign-off, run 16) | release 1.2 | release 1.3 |
| --- | --- | --- |
| setup, `func_aged` at SS | +106.5 ps | +106.6 ps |
| hold, `func_aged` at FF | +9.1 ps | +9.1 ps |
| highest data transition | 92.4 ps | 92.4 ps |
| power on the bench workload | 110.9 mW | 111.0 mW |
| signal wire | 964,758 um | 964,880 um |
| cells added, removed, moved, resized | - | 0, 0, 0, 0 |
| nets routed again | - | 36 (goal at most 72) |

Release 1.2
-----------

Release 1.2 is commit 2e3bea0 (`make final`). It keeps release 1.1's RTL,
synthesized netlist, limits, outline, macros and macro places and its 4
result cache lines, and adds two things for later metal-only changes (the
plan's sections on spare cells and on margin):

- 38 spare groups of eleven gates with a tie-high and a tie-low cell each
  (494 cells), fixed and held from before global placement, on a grid that
  is four times denser over `u_csr`'s counters than over the west band; an
  own check lists them and fails on any spare that a stage moved, resized
  or used (`make check-spares-fails` shows it failing);
- more margin: hold is padded to 9 ps under each sign-off mode's
  constraints, only at the ends under it, and the drivers of data nets over
  92 ps are sized up in place, which adds no cell.

Figures come from sign-off run 16 and the own checks of the same run, against
release 1.1's run 15. Timing figures that pass through the macros rest on
their typical-only Liberty view and are estimates.

| target | requirement | release 1.2 (run 16) | release 1.1 (run 15) | met |
| --- | --- | --- | --- | --- |
| core clock, function | 900 MHz (1111 ps), slow aged corner | +106.5 ps setup slack in `func_aged` at SS | +75.9 ps | yes |
| hold | fast corner, fresh and aged; plan: at least +8 ps | +9.1 ps | +5.4 ps | yes |
| scan shift | 100 MHz | met in `shift` and `shift_aged` | met | yes |
| uncertainty, port budgets, drivers, loads | as the limits give | sign-off's sdc check passes | passes | yes |
| clock skew / insertion | 80 ps / 350 ps | 39.5 ps / 256 ps at the slow corner (own report) | 50.8 / 258 ps | yes |
| transition, data / clock | 100 ps / 60 ps; plan: data at most 93 ps | highest data pin 92.4 ps (sign-off), clock 50.1 ps (own report) | 95.7 ps | yes |
| clock trunk layers | M5 and M6 above the last buffer level | no trunk wire off them; 2,150 pin access pieces (47.5 um) | none off them | yes |
| static IR drop | 3 % per rail | VDD 2.17 %, VSS 2.07 % | VDD 2.17 %, VSS 2.07 % | yes |
| routing layers, DRC, LVS | M1 to M7 signals; no class beyond a stock block's | pass | pass | yes |
| SLVT share | at most 25 % | 5.4 % | 5.3 % | yes |
| placed cells | at most 98,000 (own check) | 97,569 with 494 spare cells | 96,922 | yes |
| standard cell area | no limit | 12,900.7 um2 | 12,706.2 um2 | - |
| power | no limit | 110.9 mW, 72.8 mW of it in the macros | 110.3 mW, 72.8 mW | - |
| throughput | 4 dispatched, 4 retired a cycle | 4.0 and 4.0 (bench workload) | same | yes |
| bench, coverage, mutants | pass, 90 % lines and branches | pass; 99.7 % lines, 99.2 % branches; 93 % and 90 % of mutants | same | yes |
| gate simulation, equivalence, crossings | pass | pass | pass | yes |
| scan shift, four-state reset check | every chain; no unknown control output | 16 chains, 10,541 registers; pass | pass | yes |
| hand-off views | rebuilt equal, models true to the block | rebuilt check passes; every port group within 0.91 ps | within 0.84 ps | yes |

The placed cells by class, from the flow's cell origin report on the
working tree's layout, whose DEF equals run 16's: 80,122 of synthesis (69,564 logic cells, 10,541 registers, 16 clock
gates and a tie cell; its 1,881 buffers are taken out), 494 spare cells
with their ties, 11,899 repair buffers in placement and 310 after it, 2,571
hold cells, 672 clock tree cells, 813 port buffers, 601 scan cells and 87
macro tie cells.

Release 1.1
-----------

Release 1.1 is commit c8149e7 (run 15, `runs/15-release-1.1-output-buffers.rst`).
It kept release 1.0's RTL, netlist, limits, outline and macros, and brought
the placed count from 123,093 to 96,922 by changes to the layout flow, each
from a cause that run 13 (`runs/13-repair-by-cause.rst`) records: the
placer's own repair passes are not kept, every RVT cell takes its LVT twin,
synthesis's buffers are taken out, drivers are sized before any net is
buffered, setup and slew are repaired where the routes show them, hold on
the global routes and in the ECO, every input and every output that the
block reads inside keeps a buffer at its pin, and far macro clock buffers
get repeaters of their own.

Release 1.0
-----------

Release 1.0 is commit ab2aa15 (run 12). Its RTL, routed layout and hand-off
views passed every check of sign-off; the placed cell count, 123,093, stayed
open in `signoff/pending`, and its cause is classified in
`runs/11-cell-origin-and-correlation.rst`.

Hand-off views
--------------

`make handoff` builds the GDS, the LEF abstract, four Liberty timing models
(`func` and `func_aged` at the slow and fast corners), the routed
scan-stitched netlist, the SPEF, each mode's constraints and the pin order
into `build/handoff`, or with `LAYOUT=yampa_rob_c` the derivative's into
`build/handoff_c`, whose LEF, models and pin order are kept in
`views/yampa_rob_c/`. Both name the cell `yampa_rob`, and an SoC takes one
of them. The LEF, the models and the pin order are kept in
`views/`, and sign-off's `rebuilt` check proves them equal to a fresh build
under both grades' configurations. The LEF and the pin order are release
1.2's, which every later release keeps, so `make views-update` copies only
the models, and `make check-views-same` holds a build's LEF and pin order to
them byte for byte (`make check-views-same-fails` sees it fail on two
swapped pins). The models do not depend on the period, so one set serves
both grades, and `make check-models` compares each with the block's own
timing under either grade's constraints. The integration notes
(`doc/integration.rst`) describe every view, the pin order, the clock
latency, the port budgets of both grades, hold inside the block, the supply
feed, the neighbours' obligations, release 2.0's drop-in terms and each
output group's slack with and without the derates, release 1.3's change,
scan, and the figures that are estimates.

Known weaknesses
----------------

- The derivative's placement is past one of its plan's limits: the west
  band fills 81.9% of its rows after placement repair, over the 80% that
  the plan accepts a trial at, and 82.7% on the final layout, and 1,612
  nets cross macro column A against its 1,573 free M6 tracks. The layout
  was taken because it routed clean and met every sign-off limit and own
  check, and no other trial of run 23 routed.
  On release 2.2's netlist the foot of column A did not route until
  global placement was kept out of the channel under it (run 23); the box
  was found on one netlist, and a change to the derivative's netlist or
  settings must be tried at placement and routing again. Its placed count
  varied from 97,129 to 99,650 with the netlist (run 23).
- The derivative's hold at the fast aged corner is +9.0 ps, on the 9 ps
  that the plan keeps for a metal-only change, its highest clock transition
  59.6 ps against 60 ps, and its highest data transition 96.9 ps
  against the 93 ps aim (listed in `signoff/pending`).
- The derivative's clock latency is its own, and no check holds it to a
  reference, since no SoC has balanced a tree to it yet. The own clock tree
  report prints its port register arrival as reported only.
- The full-size layout's placed count, 97,807 in release 2.2, is twice
  the first plan's 49,000 and 193 under the ceiling, so a next base has
  little room for more spares or margin. The 8-read 4-write ARF, the write
  queues, the operand path, the entry status and the alias table make
  81,716 synthesized cells, and the layout adds 11,646 repair buffers in
  placement for the 100 ps transition limit and 2,819 hold cells (run 23).
  The plan derives the size unit by unit.
- Release 2.0's spare grid is coarse outside `u_csr`'s corner: 23 by
  22.5 um in the west band, and 2 groups in the whole east band (the
  derivative's grid keeps every register within 19.44 um of a group). A change in the fill
  channel or the east band's writeback registers would find its spares
  20 um or more away. Release 2.0 places release 1.2's 38 groups afresh, all
  unused.
- The full-size layout's setup at 1 GHz is +6.5 ps in sign-off, and its
  hold at the fast aged corner +6.9 ps, under the 9 ps that the plan keeps
  for a metal-only change (listed in `signoff/pending`); a metal-only
  change on it has less room than on release 2.0, which had +50.5 and
  +9.1 ps.
- The tree builder, given release 1.2's settings on the 1 GHz placement,
  put the port registers 4.7 ps ahead of release 1.3's clock arrival at the
  slow corner, and the ECO swaps the root buffer to bring them within 1 ps.
  A tree built under the smaller root came out 12.6 ps late (run 18), and
  on the first netlist of release 2.2 the tree came out 12.1 ps late, which
  no root size could mend (BUFx12f, the best, gave 4 ps); the final
  netlist's tree lands at -3.4 ps (run 23). Another placement may need
  another tree; the own clock arrival check fails if it does.
- The full-size layout's highest data transition is 97.3 ps in sign-off
  (96.6 ps own), over the 92 ps sizing aim (listed in `signoff/pending`);
  release 2.0 had 92.0 ps (run 20).
  In run 13's trials, densities of 0.72 to 0.85 each left one small failure
  (a trunk jog, a macro clock slew, an ECO buffer chain in a full region)
  that a flow step now mends; another netlist may find a new one. A trial
  of release 1.2 with a 10 % transition margin in routing strung four
  buffers on one net in the logic band and lost 122 ps of setup there, so
  that margin stays 5 %.
- Output nets are kept free of readers inside by a rule of the placement
  script, and `make check-models` fails on any output whose net has a
  reader inside.
- Every RVT cell of synthesis takes its LVT twin before placement; power
  on the workload rose from 108.4 to 110.3 mW while the cell area fell
  7 %, and the split of that rise was not measured.
- The macros have typical Liberty views only, so every path and the drop
  through them are estimates. Sign-off adds 3 mW to each macro's own
  Liberty power at 900 MHz and 3.34 mW at 1 GHz.
- The Liberty models carry the aging derate on their setup, hold and
  minimum period arcs only; the clock-to-output and clock tree arcs are at
  library delay in all four models. An SoC that forgets to derate them sees
  the outputs up to 20 ps better than they are at 1 GHz; the integration
  notes give each output group's figure with and without the derates.
- The flow's timer propagates the tie cells' constants and times no slew on
  tied nets, which sign-off does. One buffer for 64 tied macro pins showed
  300 ps of slew at sign-off only (run 11); the own transition check cannot
  see such a net.
- Sign-off's DRC runs the kit's deck on 56 of the die's 280 windows; the
  other windows were not checked in runs 12, 14, 15, 16, 19 and 20.
- The router's port timing reads 18 to 40 ps pessimistic against
  sign-off's (37 ps on the credit return of the 1 GHz layout), so the ECO
  repairs some port paths that need nothing. `make port-groups` times the
  ports with the open timer, which matches sign-off.
- The APB side learns of a core reset only through `core_alive`, which
  stays low after the reset until both handshakes have seen their requests
  low. A core reset that meets no request may pass unseen by the APB side,
  which is harmless, since nothing there depends on it; an access set up
  in the few `pclk` cycles around a reset may end either way (interface
  page, Resets). The reset window bench checks these rules on the RTL at
  two `clk` periods with `pclk` at 10 ns, not on the netlist and not at
  other clock ratios.
- The counter proof starts at the register handshake's strobe, which it
  drives freely. The APB side, the crossing and the number of cycles an
  access takes to reach the core are not proved; the bench measures them at
  the ports, and cannot tell an access that reaches the core a cycle later.
  The broken copies and covers are bounded at 6 cycles (`formal/README.rst`).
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
any run fails. On the RTL of release 1.0, which releases 1.1 and 1.2 keep,
every run passed at 4, 8 and 16 lines, and again at 8 and 16 in run 17.
In run 17 release 1.3's bench, now the mainline's, passed all twelve runs
at 8 and at 16 lines on release 1.3's RTL. Coverage and mutants run at four
lines only.

The conflict counters of `u_csr` are also proved formally on their RTL with
the open property checker (`formal/`), because no bench run reaches a
counter's carry into its high half (65,536 events) or its wrap. `make proof`
proves the count an access returns, the restart from the access cycle's
event in that exact cycle, counting, the carry, the wrap, reset and the
count enable from any counter value, with k-induction and with PDR, and
reaches covers of a carry, a wrap and an access in the cycle after the low
half rolls over. `make proof-fails` breaks one step at a time in ten copies
of `u_csr`, release 1.2's among them, and requires each to fail its
property. Both fit in CI, which runs them on every landing (about 80 s
together), and `make signoff` runs them too. An undecided proof fails.

The interface page's rules for APB accesses around each reset are checked
on the RTL by `tb/reset_windows_tb.sv` (`make reset-windows`): 806 trials
at each of 1.0 and 1.111 ns, with `rst_n` low for 4 to 70 `clk` cycles and
`presetn` low for 3 to 6 `pclk` cycles at random phases, and an access set
up from eight `pclk` edges before the fall to twelve after it. `make
reset-windows-fails` takes back the settle hold after the APB reset, the
armed acknowledge and `core_alive`'s wait for both handshakes, one at a
time on copies of the RTL, and requires the bench to fail each. Both run in
CI and in `make signoff`, in seconds.

CI (`.ci/run`) runs `make ci`: the sign-off tool's lock, design, bench,
coverage and mutant checks, the counter proof and its broken copies, the
reset window bench and its failing cases, the full-size layout's flow to
placement with its floorplan check, equivalence of the placed netlist and
sign-off's early checks at 1 GHz, then the derivative's flow to placement
with its floorplan check, the pin placement's failing case on a 13.8 um
fill channel, and the derivative's early checks. It passed in 917 s on
commit a037a23, run with an empty `HOME` from a clean clone, while the
derivative's sign-offs ran beside it (run 23).

Using the repository
--------------------

Layout targets build release 2.0 by default, and the compact derivative
with `LAYOUT=yampa_rob_c` (into `build/flow_c`, `build/handoff_c`,
`build/checks_c` and `views/yampa_rob_c`).

| command | what it does |
| --- | --- |
| `make kit` | writes the graded Liberty set-up into `build/kit` |
| `make synth` | synthesizes the RTL into `build/synth` |
| `make place` | floorplan, power grid, scan, placement, and the floorplan check |
| `make final` | clock tree, routing, ECO, fill, GDS, own reports and pictures |
| `make function` | the sign-off tool's lock, design, bench, coverage and mutant checks |
| `make proof`, `make proof-fails` | the formal proof of `u_csr`'s conflict counters; each broken copy of `u_csr` must fail its property |
| `make reset-windows`, `make reset-windows-fails` | APB accesses around each reset against the interface page's Resets section, on the RTL at 1 GHz and 900 MHz; the same bench with each reset repair taken back, which must fail |
| `make ci` | what `.ci/run` runs on every landing |
| `make handoff` | every hand-off view from the final layout into `build/handoff` (`make gds`, `lef`, `liberty`, `netlist`, `spef`, `sdc`, `pins` build one each) |
| `make views-update` | copies the built Liberty models into `views/`, or the derivative's LEF, models and pin order into `views/yampa_rob_c/` |
| `make check-models` | each Liberty model against the block's own timing at its corner and mode (`MODEL_CONSTRAINTS=constraints/yampa_rob_1g` for the 1 GHz constraints) |
| `make check-transitions-fails` | weakens the final layout's most loaded data buffer and requires the transition check to fail |
| `make check-spares-fails` | resizes one spare of the final layout and requires the spare check to fail |
| `make check-clock-arrival-fails` | swaps the final layout's clock root for a BUFx2 and requires the port registers' clock arrival check to fail |
| `make port-groups` | each port group's worst setup slack under the aged constraints at the slow corner, with and without the derates, by the open timer |
| `make signoff` | both layouts side by side from the sources, their hand-off views, sign-off of each at 1 GHz and at 900 MHz, every own check and the counter proof; `SIGNOFF_LAYOUTS=yampa_rob_c` selects one layout |
| `make check-layout-digest`, `make check-layout-digest-fails` | the full-size layout's stage DEFs against the digests recorded from release 2.2; the same check on a layout with its M9 straps moved one track, which must fail |
| `make check-spare-distance`, `make check-spare-distance-fails` | every register of the derivative within 20 um of a spare group centre; the same check with four groups taken out, which must fail |
| `make check-pin-sequence`, `make check-pin-sequence-fails` | a pin order (`PIN_CANDIDATE`) in release 2.0's sequence of edge, order, interface, lane and port; the same check on two swapped ports, which must fail |
| `make check-pin-pitch-fails` | the pin placement must refuse a 13.8 um fill channel, where M7 pins would stand under two tracks apart |
| `make flow-script SCRIPT=report_band_fill STAGE_DEF=file` | row fill by band; `report_column_crossings` counts the nets across macro column A |
| `make check-views-same`, `make check-views-same-fails` | the built LEF and pin order against `views/`, byte for byte; the same check on two swapped pins, which must fail |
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
| `formal/README.rst` | the conflict counter proof: properties, covers, broken copies, assumptions |
| `eco/README.rst` | release 1.3's ECO patches and scripts, kept outside the build, and the commit at which they run |
| `runs/runs.rst` | the run table, with a record of each run that decided something |
