Runs
====

One row for each run that decided something. Timing is at the slow corner
with aging unless it says otherwise, from the flow's own extraction before
sign-off. Each run has its record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells (synthesized / placed)
     - note
   * - 01
     - synthesis
     - -194 (estimate)
     - -96,972
     -
     -
     -
     - 95,618 / -
     - queue forwarding cut to one lookup a queue
   * - 02
     - placement
     - -154, then +30
     - -201,721, then 0
     - -13
     - congested over column A, no overflow
     -
     - 80,002 / 119,537
     - test_mode held low in the flow constraints
   * - 03
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 81,804 at 4 lines
     - cache set to four lines
   * - 04
     - GDS
     - -55.2
     - -362
     - +5.2 (fast)
     - 0
     - 0 router violations
     - 81,804 / 130,419
     - first full layout of the frozen RTL
   * - 05
     - GDS, ECO, full sign-off
     - -3.9 (sign-off)
     - -3.9
     - met
     - 0
     - 0 markers judged, DRC and LVS pass
     - 81,804 / 129,928
     - SIGNOFF OPEN on IR drop, one setup endpoint and 17 slews
   * - 06
     - ECO trial, slack and electrical only
     - -27.1 (sign-off)
     - -353
     - 7.4
     - 0
     - 0 router violations
     - 81,804 / -
     - larger ECO margins made it worse; not adopted
   * - 07
     - GDS; parasitics, slack, electrical and IR drop only
     - +69.1 (sign-off)
     - 0
     - 6.9
     - 0
     - 0 router violations
     - 82,028 / 128,935
     - fill stage registered every cycle; pad contacts as feed points
   * - 08
     - GDS, ECO, full sign-off
     - +76.2 (sign-off)
     - 0
     - 7.9
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,028 / 130,228
     - trunks routed first, 10 um M9 pitch, clock repeaters in the ECO
   * - 09
     - full sign-off with ``--record`` on run 08's layout
     - +76.2 (sign-off)
     - 0
     - 7.9
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,028 / 130,228
     - SIGNOFF PASS; own checks miss placed cells and 8.2 um of trunk
   * - 10
     - GDS; slack, electrical, power and IR drop only
     - +72.1 (sign-off)
     - 0
     - 7.5
     - 0
     - 0 router violations
     - 82,019 / 130,945
     - trunks by via stacks under a spacing rule, 1.5 um macro straps
   * - 11
     - GDS; structure, slack, electrical, power and IR drop only
     - +69.4 (sign-off)
     - 0
     - 5.9
     - 0
     - 0 router violations
     - 82,019 / 122,510
     - cells by origin; small buffers barred, scan by clock gate, macro ties; open extractor in the flow
   * - 12
     - release 1.0: ``make signoff`` from a clean checkout, ``--record``
     - +70.4 (sign-off)
     - 0
     - 6.5
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,019 / 123,093
     - SIGNOFF PASS, 29 checks; own checks miss the placed cell count only
   * - 13
     - GDS and the flow's own checks; trials at placement and after the tree
     - +85.1 (flow)
     - 0
     - 6.3
     - 0
     - 0 router violations
     - 82,019 / 96,983
     - repair by cause: placer repairs not kept, LVT twins, flop sizing, synthesis buffers out
   * - 14
     - release 1.1: ``make signoff`` from a clean checkout, ``--record``
     - +85.1 (sign-off)
     - 0
     - 6.8
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,019 / 96,983
     - SIGNOFF PASS, 29 checks; own checks miss the ``apb_penable`` timing model row only
   * - 15
     - release 1.1 again: ``make signoff`` from a clean checkout, ``--record``
     - +75.9 (sign-off)
     - 0
     - 5.4
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,019 / 96,922
     - SIGNOFF PASS, 29 checks, and every own check; outputs read inside are buffered, the models agree within 0.84 ps
   * - 16
     - releases 1.2 and 1.3: ``make signoff`` from a clean checkout, ``--record``
     - +106.5 (sign-off, 1.2); +106.6 (1.3)
     - 0
     - 9.1
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,019 / 97,569
     - SIGNOFF PASS for both configurations, and every own check; 494 spare cells; the ECO adds, removes, moves and resizes no cell
   * - 17
     - simulation only: the bench of releases 1.2 and 1.3 at 8 and 16 result cache lines
     - -
     - -
     - -
     - -
     - -
     - -
     - 12 of 12 runs pass at each size on both RTLs; the patched bench's ``apb`` runs fail on release 1.2's RTL at 8 lines
   * - 18
     - release 2.0, 1 GHz: placement, then four routed layouts (A to D)
     - -177.1 placed; +50.1 routed (+50.6 sign-off on A)
     - -28,009 placed; 0 routed
     - 9.1
     - 0
     - 0 router violations
     - 82,224 / 96,924
     - all failing placed endpoints start at ``u_operand.first_q``; the ECO sizes the clock root for release 1.3's port arrival (-0.5 / +0.7 ps) and sees the scan enable slews (92.0 ps)
   * - 19
     - release 2.0: ``make signoff`` from a clean checkout, stopped in the 1 GHz sign-off
     - +50.5 (sign-off, 1 GHz)
     - 0
     - 9.1
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,224 / 96,924
     - the power check refused the workload's 900 MHz clock at 1 GHz, so power and the drop were not judged; the 1 GHz configuration now runs the workload at 1 ns
   * - 20
     - release 2.0: ``make signoff`` from a clean checkout, ``--record``
     - +50.5 at 1 GHz, +161.5 at 900 MHz (sign-off)
     - 0
     - 9.1
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,224 / 96,924
     - SIGNOFF PASS for ``yampa_rob_1g`` and ``yampa_rob`` on the one layout, and every own check and the counter proof
   * - 21
     - the compact derivative: eleven placement trials at 1 GHz, trials 6 to
       11 routed
     - +44.5 on trial 11 (own and sign-off, 1 GHz)
     - 0
     - 9.0
     - overflow in trials 1 and 2, none from trial 3 on
     - 0 router violations
     - 82,224 / 97,812
     - the width comes mostly from the east band, the logic and east bands
       are capped during global placement, and the ECO repairs the slews of
       its own routes; release 2.0's DEFs unchanged
   * - 22
     - release 2.1: ``make signoff`` from a clean checkout, ``--record``, both
       layouts
     - +44.5 (derivative) and +50.5 (release 2.0) at 1 GHz (sign-off)
     - 0
     - 9.0 and 9.1
     - 0
     - 0 router violations, DRC and LVS pass
     - 82,224 / 97,812 and 96,924
     - SIGNOFF PASS for ``yampa_rob_c_1g`` and ``yampa_rob_c``, SIGNOFF PASS
       for ``yampa_rob_1g`` and ``yampa_rob``
   * - 23
     - release 2.2: the reset repairs; both layouts laid out again, the
       derivative after six routing trials; ``make signoff`` of the
       full-size layout and the derivative's two sign-offs side by side,
       from clean checkouts
     - +6.5 (full-size) and +55.5 ps (derivative) at 1 GHz (sign-off)
     - 0
     - 6.9 and 9.0
     - 0
     - 0 router violations, DRC and LVS pass
     - 81,716 / 97,807 and 97,129
     - SIGNOFF PASS for ``yampa_rob_1g``, ``yampa_rob``, ``yampa_rob_c_1g`` and ``yampa_rob_c`` from one clean checkout of a037a23, and every own check
