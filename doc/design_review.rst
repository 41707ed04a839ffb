Yampa-ROB design review
=======================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix that the plan and the specification now carry, and the test
or run that covers it. Rows R11 to R13 were found while the plan's sizes and
margins were derived. Rows R14 and R15 are cases that the unit design already
handles.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The result cache returns a value from an earlier use of an entry. A
       load in entry 80 misses at the head of a full ROB, its writeback is the
       last insert, all 64 groups retire, group 20 is allocated again, and a
       source naming entry 80 hits the old line. Late writebacks after a
       flush leave stale lines the same way.
     - high
     - D1 invalidates every line whose tag falls in the group being
       allocated, and a writeback to a free entry is never inserted.
     - bench run ``+test=wrap``: a tag reused after a full wrap with no
       writeback in between, and late writebacks after a flush into groups
       that are reused at once
   * - R2
     - A bank-conflict hold loses the first read of a bank. A group in D2
       needs entries 8 and 12 of bank 0, entry 8's data appears while D3 is
       empty, and the operand naming entry 8 later gets entry 12's data. A
       queue-forwarded operand fails the same way when its slot drains
       during the hold.
     - high
     - Each operand has a 64-bit capture register that takes its bank or
       queue data in the cycle after its read.
     - bench runs ``+test=hold`` and ``+test=random``: two, three, four and
       eight reads on one bank, from macros and from queues, with exact
       timing and every value checked
   * - R3
     - A hold re-runs rename, or the stall enters the alias loop. With
       r5 = r5 + r6 in slot 0 held in D1, a repeated lookup makes slot 0 wait
       on its own result and allocates a second group. Gating the table
       write instead puts about 1,070 of 1,111 ps on the path from D2's
       selects to the alias write enables.
     - high
     - D1 always finishes into a one-group rename buffer, and D0 and D1 stop
       one cycle later from a registered hold.
     - bench run ``+test=hold`` (self-dependent and same-register slots
       behind two-, three- and four-read holds); sign-off timing of the
       routed layout, where no alias-table path is among the failing ones
       (run 05)
   * - R4
     - Invalid slots never become done, so retirement stops. A group with
       slot valid 0011 leaves entries 30 and 31 without a writeback for
       good, and the ROB fills.
     - high
     - Allocation makes invalid slots done with code 0 and keeps a slot-valid
       bit per entry, and retirement passes them with ``ret_valid`` low and
       no ARF write.
     - random slot-valid masks in every bench run, including groups with no
       valid slot, checked at the end of each run
   * - R5
     - Writebacks dropped after a flush never return their credit. After
       eight such writebacks a bank has no credits and the head group never
       completes.
     - high
     - Every accepted writeback takes a queue slot, a discarded one drains
       without writing, and every drain returns a credit.
     - bench runs ``+test=flush`` (two seeds, about 35 flushes each), with
       the bench holding every credit to the queue state
   * - R6
     - Flush safety rests on a hold count set over APB. A discarded load
       returns 200 cycles after ``ret_flush``, after its entry was allocated
       again, and is taken as the new operation's result. A reset of the APB
       domain alone also restores the default count in mid-traffic.
     - high
     - The interface bounds a discarded operation's writeback to
       ``FLUSH_WB_BOUND`` (16) cycles after ``ret_flush``, a design constant.
     - assertion of the bound in the bench's writeback driver, and
       writebacks at exactly ``F+16`` in ``+test=flush`` and ``+test=wrap``
   * - R7
     - A 10 um channel between macro rows holds 450 to 650 um2 of cells
       against about 2,000 um2 needed for status, cache and arbitration, and
       only about 280 M6 tracks over a 28 um row carry 270 to 284 crossing
       nets.
     - high
     - Two stacked columns of four value macros with a logic band between
       them, and M6 straps kept off the macros.
     - placement congestion report of runs 02 and 04 (crowded over column A,
       no overflow; routing ends with no violation), and the floorplan check
       in CI
   * - R8
     - The timing budget left out skew and clock OCV. 1,111 ps less 33 ps
       uncertainty, 80 ps skew, 38 ps clock OCV and 124 ps flop overhead,
       divided by 1.1025, leaves about 760 ps, not 900 ps.
     - medium
     - The plan's budget is 760 ps of logic and wire.
     - placed timing at the slow aged corner, +30 ps before routing (run
       02)
   * - R9
     - 175 x 125 um holds the synthesized cells and macros at 46%, and hold
       buffers on the macro inputs, flop hold buffers and tree and slew
       repair add about 9,000 cells, for 50 to 55% placed.
     - medium
     - 47% is defined on the synthesized scan netlist and macros, and the
       placed figure is reported beside it.
     - utilization report: 46.9% synthesized, 63.5% placed (run 05); the
       placed figure is far over the plan because the netlist is larger
       (R13)
   * - R10
     - About 80 fine-grained gates with mixed gate depths break the 80 ps
       skew target. A hand-built trunk with 72 gates on this kit gave 84 ps
       of skew against 25 ps for the stock tree.
     - medium
     - 17 coarse gates, each gated register behind exactly one gate; the
       tree builder balances gated and free branches (3,940 register clock
       pins are ungated).
     - clock tree report: 42 ps of skew and 281 ps of insertion at the slow
       corner (run 05)
   * - R11
     - The M6 count named only the writebacks (308) and the retirement data
       (256). Column A also carries its own write ports (284), both columns'
       read addresses, and the cache, queue-forwarding and D3 wakeup values
       to the west band, about 2,100 nets against 1,843 tracks.
     - high
     - A queue-held value is read through its bank's single read slot, so
       the queues send one 64-bit value a bank west instead of eight
       forwarded values; the writeback values cross once, shared by the
       snoop and the cache.
     - congestion report over column A and a routed layout with no router
       violation (runs 04 and 05)
   * - R12
     - With M6 straps kept off the macros, the M5 straps over a column reach
       the mesh only at its ends. Four macros draw 19 mA through 118 um of
       M5, a drop of about 270 mV against the 18.9 mV limit, and still
       about 17 mV if fed only in the macro gaps.
     - high
     - The M5 straps over each macro are widened and climb straight to the
       M8 mesh at a 10.8 um pitch.
     - sign-off's static drop with the workload's power and 3 mW a macro:
       not met, worst at the macro columns (pending list, run 05)
   * - R13
     - The plan counted 49,000 cells in the synthesized netlist, but the
       target is 49,000 placed cells. Repair adds 5,000 to 9,000, so the
       placed count is 54,000 to 58,000, and the cache range can remove only
       about 3,000.
     - medium
     - The synthesized scan netlist was planned at about 42,000 cells, and
       the cache size chosen on the placed count. Synthesis gave 81,804 cells
       at the smallest cache, so the target is not met.
     - cell counts of runs 01 to 05 (pending list)
   * - R14
     - A retired group is allocated again while an older group held in D2
       still needs its value. A group renamed with source X.0 waits in D2
       behind four reads of bank 2, group X retires, and X is allocated
       again, which clears its done and written bits and its cache lines
       before the held group has read them.
     - high
     - None needed, because the reuse lag counts groups, not cycles. Rename
       allocates only below 56 groups in flight and stops behind a D2 hold,
       so X returns at least seven groups after the youngest group renamed
       before it retired.
     - bench run ``+test=wrap,reuse``: 600 head retirements of a full ROB under
       readers held in D2 by up to five reads of one bank, with an assertion
       that a waiting operand never names a retired entry
   * - R15
     - A result cache hit is lost while its group is held in D2. A group hits
       in its first D2 cycle and waits two cycles or more for reads of one
       bank, while four writebacks a cycle replace the hit line, and a lookup
       repeated in a later D2 cycle misses.
     - high
     - None needed, because each capture register takes the hit in the first
       D2 cycle and keeps it for the rest of the hold.
     - bench run ``+test=hold,cachehold``: 48 held groups whose hit line is
       replaced during the hold, every value checked; ``make bench-cache``
       at 8 and 16 lines replaces 35 and 20 of them
   * - R16
     - Credits of operations killed by a flush are lost or counted twice. The
       scheduler spends a credit when it issues, and a killed operation that
       never writes back gets none from the block, so eight of them leave a
       bank with no credits. Restoring the credit of one that still writes
       back gives the scheduler nine.
     - high
     - The interface specification now gives the rule under Writeback: the
       scheduler restores the credit of a killed operation that never writes
       back, and one that writes back by ``F+16`` gets it on
       ``cred_return`` only.
     - bench run ``+test=killcredit``: 200 flushes with credits spent at
       issue, the scheduler's credits held between 0 and 8 in every cycle and
       at 8 once the traffic stops
   * - R17
     - The fill bus data is gated by a valid bit. The data registers load
       only while ``fill_in[256]`` is high, so a fill whose data follows its
       tag by a cycle leaves the north edge with stale data.
     - high
     - Fixed: all 288 bits are registered every cycle, and the data
       register has no clock gate.
     - the bench's fill check, which compares every bit of ``fill_out`` with
       ``fill_in`` of the cycle before, in every run

Spare cells and the metal-only change
-------------------------------------

The plan for releases 1.2 and 1.3, the spare cells in the base layers and
the first functional change by metal alone, was reviewed the same way
before that work began.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The first change made ``CONFLICT[b]`` saturate at 0xFFFF_FFFF. The
       bench may not reach inside the block, has its twelve runs already,
       and 2^32 conflict cycles are far past its run time, so saturation went
       untested at the top and every mutant of the new detect survived.
     - high
     - The change is now that any access returns the count and restarts the
       counter from that cycle's event, which the top-level bench can check
       exactly.
     - the release 1.3 bench in the ``apb`` runs: exact interval counts on
       every bank, a read and a write racing a count, back-to-back reads;
       it fails on release 1.2's RTL; the release 1.3 sign-off's bench,
       coverage and mutants
   * - S2
     - An allowance for each spare's tied inputs and open output matches no
       finding, since the structure check reports neither, and an allowance
       that matches nothing fails.
     - medium
     - No allowance names a spare. The plan keeps the spare list and its
       reason.
     - the structure check of the release 1.2 and 1.3 sign-off runs
   * - S3
     - A spare flip-flop with a tied clock stops the scan stitching; added
       after stitching it fails the register count of the floorplan check,
       and held, it stops the tree builder.
     - medium
     - The spare mix has no flip-flop. A change that needs a register takes
       new base layers.
     - ``make place`` in CI, and the scan shift check of release 1.2
   * - S4
     - Release 1.1 closes with +5.4 ps of hold at the fast aged corner and a
       95.7 ps data transition. A metal change cannot resize, and routing it
       moves nearby wires, so a new hold or slew miss needs a spare buffer
       at that end, which a 20 um grid seldom has.
     - high
     - Release 1.2 closes with at least +8 ps of hold and at most 93 ps of
       data transition. The ECO routes only the nets it touches, and its
       sign-off bounds the nets routed again.
     - the hold and transition figures of release 1.2 and 1.3 in their run
       record, and the ``nets_rerouted`` goal
   * - S5
     - A uniform 20 um grid leaves two or three groups within 15 um of the
       128 counter flops, which sit in an 11 x 16 um patch at the north of
       the logic band, against the 40 gates that the saturating change
       needed.
     - high
     - The change takes a few gates a counter, and the grid is four times
       denser over ``u_csr``'s counters than over the west band.
     - the ECO stage's report of each spare used and its distance to the
       cells it joins

Release 2.0: the 1 GHz speed grade
----------------------------------

The plan for release 2.0, one new layout that signs off at 1 GHz and at
900 MHz and carries release 1.3's function in all layers, was reviewed the
same way before that work began, against the requirements, the 900 MHz and
1 GHz limits and the measured figures of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With the aging derate on the model's clock-to-output arc, the operand
       outputs looked about 2 ps short at 1 GHz, and an added operand stage
       was held in reserve. That stage moves ``opnd_*`` a cycle later, so a
       writeback in that cycle reaches neither D1 to D3 nor the scheduler's
       wakeup offset. The router's port timing, 18 to 40 ps pessimistic,
       could have approved it for a path that sign-off passes.
     - high
     - Every port keeps release 1.3's cycle timing, and an RTL change needs
       a sign-off timing report of a path that no layout closes. Port paths
       are ranked by sign-off's report alone.
     - sign-off's ``func_aged`` port report at 1 GHz in run 20, and the
       locked bench; release 2.0 changes no RTL beyond release 1.3's
   * - T2
     - Release 1.3's tree puts 256 ps of insertion at SS, and the SoC
       balances its own tree to it. A new tree with useful skew and threshold
       changes can move the port registers' mean arrival by 30 to 40 ps
       within the 350 ps limit, and then every input of the twelve instances
       loses that much hold at FF, where the minimum input delay is 0.
     - high
     - The mean clock arrival at the port registers stays within 5 ps of
       release 1.3's at SS and at FF, measured by the project's clock tree
       report, since sign-off's insertion figure counts every register.
     - the ``clock_arrival`` own check at both corners in runs 18 and 19,
       and ``make check-clock-arrival-fails``
   * - T3
     - The aged model's clock-to-output arcs carry no aging derate. An SoC
       that forgets to derate them sees each output 5 % of that arc better
       than it is, 20 to 30 ps on a 450 to 550 ps arc.
     - medium
     - The convention of release 1.x stays, since the SoC derates a model
       as it derates any cell. The integration notes give each output
       group's slack at 1 GHz in ``func_aged`` at SS as the block alone sees
       it, and the derates that reach it.
     - ``make check-models`` on the 2.0 layout, and the table of output
       group slacks in the integration notes (run 20)
   * - T4
     - A proof from reset never reaches a counter's carry, which takes
       65,536 events, nor its wrap at 2^32, so its carry and wrap properties
       pass unexercised. The restart property fails on release 1.2's
       ``u_csr`` within a few cycles, which a single failing case would
       accept while both gaps stay open.
     - high
     - The proof starts from any counter value, its covers reach a carry, a
       wrap and an access in the cycle after the low half rolls over, and
       each property fails on a copy of ``u_csr`` with that one step broken.
     - ``make proof`` and ``make proof-fails``, in CI and in ``make
       signoff``
   * - T5
     - 3 mW a macro is the 900 MHz figure. At 1 GHz a macro takes about
       3.33 mW, so the drop check would be slightly kind.
     - low
     - The 1 GHz limits take 3.34 mW a macro.
     - sign-off's ``ir`` check at 1 GHz in run 20

Release 2.1: the compact derivative
-----------------------------------

These findings concern the plan for release 2.1, a second layout of
release 2.0 on a smaller die.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - The macro column did not fit a 60% core. Four macros on the 30.24 um
       pitch make 118.72 um. A 443-row core runs from y 1.08 to 120.69 um,
       and the first legal origin, 2.16 um, puts the column's top at
       120.88 um. The 444-row core's die, 20,713 um2, was over the
       20,700 um2 goal.
     - high
     - The outline is 55%, which holds the column on release 2.0's pitch
       from y 4.32 to 123.04 um.
     - sign-off's placement and goals checks on ``yampa_rob_c`` and
       ``yampa_rob_c_1g`` (run 22), and ``make check-floorplan
       LAYOUT=yampa_rob_c`` in CI
   * - U2
     - The width could not come from the east and logic bands alone,
       because the east band must keep the fill channel. Its 144 M7 pins a
       side need 18.3 um at two tracks apart, and the pin placement checked
       only the first layer's pitch, so it would have passed a 13.8 um
       channel.
     - high
     - The channel is 18.6 um, and the pin placement checks each layer at
       its own pitch. The width now comes mostly from the east band
       (9.82 um, with 2.16 um from the logic band and 2.59 um from the west
       band), as the placement trials showed (run 21).
     - ``make check-pin-pitch-fails``, which refuses a 13.8 um channel, in
       CI; sign-off's routing check (run 22)
   * - U3
     - At 60% the cells would fill 78% of the rows, 80 to 86% in the west
       band, and the derivative took release 2.0's densities.
     - high
     - The outline is 55%, and the cells are planned by band before
       placement. The derivative's settings take a placement density of
       0.76, a scan placement density of 0.65, a repair utilization limit
       of 76%, and caps of 60% on the logic band and 25% on the east band
       during global placement. A trial is accepted only at 80% or less in
       every band after repair and with no global routing overflow.
     - run 21: eleven trials, the accepted one at 79.7, 49.8 and 18.0% with
       no overflow; ``make flow-script SCRIPT=report_band_fill``
   * - U4
     - Nothing measured the 20 um spare distance, and a shared check would
       fail release 2.0, where 445 registers lie over 20 um from a group,
       the worst at 46.37 um.
     - medium
     - The distance is a check of the derivative alone, seen to fail with
       spare groups taken out, and the fill fence has a group just above and
       one just below it.
     - ``make check-spare-distance`` and ``make check-spare-distance-fails``
       on the derivative, in ``make signoff``; release 2.0's unchanged spare
       report
