Run 16: release 1.2 with spare cells, and the release 1.3 change by metal alone
================================================================================

Release 1.1 carried no spare cells, so any change after it needed all
layers again. Release 1.2 puts spare gates into the base layers and closes
with more hold and transition margin, and release 1.3 makes the first
functional change on release 1.2's base layers by metal alone. This run
signs off both from one commit.

Release 1.2
-----------

Placement now puts 38 groups of eleven spare gates and two tie cells (494
cells) on a grid before global placement, fixed and held (commit 426e515,
the plan's section on spare cells). The grid has four groups over the
conflict counters of ``u_csr``, three in the logic band, two in the east
band and 29 in the west band; one east point fell in the fill fence and one
west point on the destination macro. An own check compares the final layout
with the list that placement writes, and ``make check-spares-fails``
resizes one spare of the final layout and sees the check fail::

   changed: spare_00_nand2xp5 is a NAND2x1_ASAP7_75t_L, planned NAND2xp5_ASAP7_75t_L
   CHECK FAIL spares resized_spare: 38 groups, 494 cells, 0 used (none may be), 1 changed

For the margin, the timing ECO pads hold to 9 ps under each sign-off mode,
only at the ends under that margin, and sizes up in place, or to the SLVT
twin, the drivers of data nets over 92 ps. Trials on the way:

- A 9 ps hold margin under the flow's own constraints, which leave scan
  enable free, cost 848 buffers, and the repair without
  ``-hold_missed_only`` padded ends that already met it (216 buffers for two
  ends under 7 ps). Padding only the ends under the margin cost 66
  buffers, beside the 52 of the 2 ps pass under the flow's constraints.
- A 10 % transition margin in the routing stage's repair strung four
  buffers along a 6 um net in the logic band (from ``_144897_``, an
  AOI322xp5, to an OA21 of bank 1's queue); the ECO's repair added more,
  and setup fell to -122 ps. The routing margin stays 5 %, and the ECO
  sizes drivers instead of buffering: 8 drivers, no cell added.

Release 1.3
-----------

The change is a patch set in ``eco/`` (interface page, model, bench, RTL of
``u_csr``) and the stage ``8_metal_eco`` on release 1.2's routed database,
which ``make final`` rebuilds byte for byte (the clone's ``7_eco.def`` equals
the working tree's). The stage finds its points from named registers:

- The write bit reaches the counters' clear decode through one OR2 with the
  strobe's complement. Three of its four readers reach only the counters and
  move to the strobe's complement; the fourth reaches two other registers
  and stays.
- For each bank, the AND2 that keeps the low bit reads the seen register's
  output, the complement of seen, and the complement of clear or reset. The
  new low bit is ``old | (seen & clear & ~reset)``, built in a slot of a
  spare group: NOR4, NOR2 and INVx1, or AOI22, INVx4, NAND4 and OAI22.

Three attempts on the way, each on the trial layout:

- The first trials took the AND2's register input for seen. Sign-off's
  equivalence failed on the four low bits, and the seen register's polarity
  in the netlist (its QN carries ~seen) explained it.
- The first assignment gave each bank a whole group by its distance to the
  register. Bank 1's old low-bit gate, an AOI221xp5, then drove 14 um to its
  spares, and read 110 ps at the slow corner. The slots now count the way
  from the old gate through the slot to the register, and a group holds two.
- An INVx4 on the old low bit of bank 3 read 154 ps behind the same weak
  gate; a NAND4 with three inputs tied high now inverts it.

Lines of the stage's report on the release layout
(``build/eco/flow/reports/8_metal_eco.txt``), which also lists each tie moved
and each spare used with its distance to every cell it joins:

.. code-block:: text

   write term: _085929_ makes _015090_ from _001114_ and _015073_
   write term: _085937_/B reaches 2 other registers, kept
   write term: _085928_ reaches no counter, kept
   bank 0: first slot of spare group spare_03, 16.4 um from the old gate to u_csr.g_counter[0].count_low[0]$_DFFE_PP_
   bank 1: first slot of spare group spare_02, 1.4 um from the old gate to u_csr.g_counter[1].count_low[0]$_DFFE_PP_
   bank 2: first slot of spare group spare_00, 10.8 um from the old gate to u_csr.g_counter[2].count_low[0]$_DFFE_PP_
   bank 3: second slot of spare group spare_02, 10.3 um from the old gate to u_csr.g_counter[3].count_low[0]$_DFFE_PP_
   cut: _105210_/A1 off _015090_, onto _015073_
   cut: _105082_/A1 off _015090_, onto _015073_
   cut: _085930_/A off _015090_, onto _015073_
   cut: u_csr.g_counter[0].count_low[0]$_DFFE_PP_/D off _033709_, onto eco_count0_low
   cut: u_csr.g_counter[1].count_low[0]$_DFFE_PP_/D off _033714_, onto eco_count1_low
   cut: u_csr.g_counter[2].count_low[0]$_DFFE_PP_/D off _052208_, onto eco_count2_low
   cut: u_csr.g_counter[3].count_low[0]$_DFFE_PP_/D off _033766_, onto eco_count3_low
   ECO route: 0 violations
   ECO wire: 967017.1 um of signal wire, 121.4 um added
   routed ECO, yampa_rob_func_aged.sdc, slow role: setup worst slack max 88.7, hold worst slack min 9.1
   routed ECO, yampa_rob_func_aged.sdc, fast role: setup worst slack max 131.1, hold worst slack min 9.1

Run
---

Run 16 is ``make signoff SIGNOFF_THREADS=4 SIGNOFF_ARGS=--record THREADS=8
FLOW_THREADS=8`` in a fresh clone of commit 2e3bea0 with an empty build
folder. It took 112 minutes and ended with status 0. The
clone built the same ``7_eco.def`` as the working tree, byte for byte, and
sign-off's ``rebuilt`` checks found the committed views of both releases
equal to the ones the clone built. CI (``.ci/run`` with an empty ``HOME``)
passed on the same commit in 615 s, with the lock, design and bench checks
on the patched copy among its steps.

Verdicts
--------

Release 1.2, ``signoff/yampa_rob.toml``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 53 s
   PASS  placement    4 of 4 items passed, 55 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  crossings    7 of 7 items passed, 184 s
   PASS  macros       7 of 7 items passed, 192 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  lvs          7 of 7 items passed, 329 s
   PASS  rtl          6 of 6 items passed, 804 s
   PASS  bench        16 of 16 items passed, 828 s
   PASS  coverage     3 of 3 items passed, 828 s
   PASS  power        4 of 4 items passed, 1081 s
   PASS  parasitics   3 of 3 items passed, 1175 s
   PASS  electrical   25 of 25 items passed, 1176 s
   PASS  slack        72 of 72 items passed, 1180 s
   PASS  corners      23 of 23 items passed, 1183 s
   PASS  routing      6 of 6 items passed, 1273 s
   PASS  ir           2 of 2 items passed, 1640 s
   PASS  gatesim      24 of 24 items passed, 1870 s
   PASS  drc          3 of 3 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 2590 s
   PASS  exceptions   3 of 3 items passed, 2797 s
   PASS  clocks       32 of 32 items passed, 2799 s
   PASS  constrained  33 of 33 items passed, 2800 s
   PASS  sdc          43 of 43 items passed, 2806 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob: 29 passed; not applicable: frozen, antenna, levels, faults, record

Release 1.3, ``signoff/yampa_rob_eco.toml``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 6 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 99 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  grid         7 of 7 items passed, 251 s
   PASS  frozen       7 of 7 items passed, 412 s
   PASS  crossings    7 of 7 items passed, 420 s
   PASS  macros       7 of 7 items passed, 544 s
   PASS  lvs          7 of 7 items passed, 625 s
   PASS  coverage     3 of 3 items passed, 841 s
   PASS  equiv        6 of 6 items passed, 843 s
   PASS  bench        16 of 16 items passed, 947 s
   PASS  rtl          6 of 6 items passed, 981 s
   PASS  power        4 of 4 items passed, 1009 s
   PASS  parasitics   3 of 3 items passed, 1309 s
   PASS  electrical   25 of 25 items passed, 1310 s
   PASS  slack        72 of 72 items passed, 1312 s
   PASS  corners      23 of 23 items passed, 1314 s
   PASS  ir           2 of 2 items passed, 1413 s
   PASS  routing      6 of 6 items passed, 1864 s
   PASS  gatesim      24 of 24 items passed, 2101 s
   PASS  drc          3 of 3 items passed, 2332 s
   PASS  mutants      2 of 2 items passed, 2631 s
   PASS  exceptions   3 of 3 items passed, 2781 s
   PASS  constrained  33 of 33 items passed, 2781 s
   PASS  clocks       32 of 32 items passed, 2782 s
   PASS  sdc          43 of 43 items passed, 2784 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS yampa_rob-eco: 30 passed; not applicable: antenna, levels, faults, record

Own checks
----------

Release 1.2's layout:

.. code-block:: text

   PASS timing 7_eco yampa_rob_func_aged.sdc slow: setup WNS 106.5 ps TNS 0.0 ps, hold WNS 24.4 ps TNS 0.0 ps
   PASS timing 7_eco yampa_rob_func_aged.sdc fast: setup WNS 291.3 ps TNS 0.0 ps, hold WNS 9.1 ps TNS 0.0 ps
   PASS utilization 7_eco: 97569 placed cells (ceiling 98000), synthesized utilization 46.94 % (target 47.0 %), placed 59.16 %
   PASS vt_share 7_eco: SLVT 5.42 % of 97569 cells (limit 25 %)
   PASS spares 7_eco: 38 groups, 494 cells, 0 used (none may be), 0 changed
   PASS clock_tree 7_eco slow: clk skew 39.5 ps, insertion 255.7 ps; pclk skew 7.4 ps, insertion 52.4 ps (limits 80 and 350 ps)
   PASS clock_tree 7_eco fast: clk skew 27.0 ps, insertion 155.2 ps; pclk skew 3.2 ps, insertion 30.3 ps (limits 80 and 350 ps)
   PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2150 pin access pieces (47.5 um) listed apart
   PASS transitions 7_eco slow: 0 data pins over 100 ps (highest 92.4 ps at _116671_/B1), 0 clock pins over 60 ps (highest 50.1 ps at clock_macro_buffer_9/A)
   PASS transitions 7_eco fast: 0 data pins over 100 ps (highest 82.1 ps at load_slew148836/A), 0 clock pins over 60 ps (highest 40.9 ps at clock_macro_buffer_9/A)
   PASS power_sources: 432 feed points agree with the final grid

Release 1.3's layout:

.. code-block:: text

   PASS timing 8_metal_eco yampa_rob_func_aged.sdc slow: setup WNS 106.6 ps TNS 0.0 ps, hold WNS 24.4 ps TNS 0.0 ps
   PASS timing 8_metal_eco yampa_rob_func_aged.sdc fast: setup WNS 291.3 ps TNS 0.0 ps, hold WNS 9.1 ps TNS 0.0 ps
   PASS utilization 8_metal_eco: 97569 placed cells (ceiling 98000), synthesized utilization 46.94 % (target 47.0 %), placed 59.16 %
   PASS vt_share 8_metal_eco: SLVT 5.42 % of 97569 cells (limit 25 %)
   PASS spares 8_metal_eco: 38 groups, 494 cells, 13 used, 0 changed
   PASS clock_tree 8_metal_eco slow: clk skew 39.5 ps, insertion 255.7 ps; pclk skew 7.4 ps, insertion 52.4 ps (limits 80 and 350 ps)
   PASS clock_tree 8_metal_eco fast: clk skew 27.0 ps, insertion 155.2 ps; pclk skew 3.2 ps, insertion 30.3 ps (limits 80 and 350 ps)
   PASS clock_wires 8_metal_eco: 0 trunk segments off M5 and M6 (0.0 um), 2150 pin access pieces (47.5 um) listed apart
   PASS transitions 8_metal_eco slow: 0 data pins over 100 ps (highest 92.4 ps at _116671_/B1), 0 clock pins over 60 ps (highest 50.1 ps at clock_macro_buffer_9/A)
   PASS transitions 8_metal_eco fast: 0 data pins over 100 ps (highest 82.1 ps at load_slew148836/A), 0 clock pins over 60 ps (highest 40.9 ps at clock_macro_buffer_9/A)

On both layouts the scan shift passed on 16 of 16 chains (10,541
registers), the four-state check passed, and every port group of the four
timing models agreed with the block within 0.91 ps (slow) and 0.51 ps
(fast). ``make check-spares-fails`` failed on the resized spare, ``make
check-views-same`` found release 1.3's LEF and pin order equal to release
1.2's and ``make check-views-same-fails`` failed on two swapped pins, and
``make eco-bench-base`` saw both ``apb`` runs of the release 1.3 bench fail
on release 1.2's RTL (``CONFLICT[0] reads 1, expected 0``). The flow's cell
origin report, which informs and is no own check, flagged 266 spare gates
as unclassified in this run; commit ae64fdb gives the spares a class of
their own, and on this layout it lists 494 spare cells with their ties.

Worst paths
-----------

The worst setup path of release 1.2, +106.5 ps in ``func_aged`` at SS, runs
from ``u_writeback.wbp_valid[0]`` into ``g_bank[2].u_queue`` entry 3's
stored value. Release 1.3's worst setup path is the same, at +106.6 ps. The
low bits that the change rebuilt keep at least +390.9 ps, on the path from
the core reset synchronizer to bank 0's low bit.

The worst hold of both, +9.1 ps at FF with aging, is a scan link inside
``g_bank[1].u_queue``, ``stored_value[55]`` of entry 1 to entry 0. The
highest data transition, 92.4 ps, is at ``_116671_/B1``, behind one of the
two drivers that the sizing found at their largest size.

Release 1.1 against 1.2, and 1.2 against 1.3
---------------------------------------------

===========================================  =============  =============  =============
figure (sign-off unless named)               1.1 (run 15)   1.2 (run 16)   1.3 (run 16)
===========================================  =============  =============  =============
placed cells (own check)                     96,922         97,569         97,569
spare cells with ties (cell origin report)   0              494            494, 13 used
hold cells (cell origin report)              2,473          2,571          2,571
repair buffers in placement                  11,711         11,899         11,899
standard cell area (um2)                     12,706.2       12,900.7       12,900.7
power on the workload (mW)                   110.3          110.9          111.0
setup, ``func_aged`` SS (ps)                 +75.9          +106.5         +106.6
hold, ``func_aged`` FF (ps)                  +5.4           +9.1           +9.1
highest data transition (ps)                 95.7           92.4           92.4
highest clock transition, own (ps)           47.5           50.1           50.1
drop VDD / VSS (%)                           2.17 / 2.07    2.17 / 2.07    2.17 / 2.07
skew / insertion slow, own (ps)              50.8 / 258     39.5 / 256     39.5 / 256
SLVT share, own                              5.3 %          5.4 %          5.4 %
signal wire (um)                             952,221        964,758        964,880
cells added, removed, moved, resized         -              -              0, 0, 0, 0
nets routed again                            -              -              36 (goal 72)
===========================================  =============  =============  =============

What was not checked
--------------------

``make eco-equiv`` proved the release 1.3 netlist equal to the patched RTL
in 15 s (``EQUIVALENT: build/eco/flow/8_metal_eco.v``, on the working
tree's ECO layout, whose DEF and netlist equal the clone's); on the two
trial layouts that took seen with the wrong polarity it had searched 9
and 11 minutes without a result and was stopped. The bench was not run at 8 and 16 result
cache lines for releases 1.2 and 1.3 in this run; run 17 did that later. Sign-off's DRC judged 56 of the die's
280 windows in both configurations.

