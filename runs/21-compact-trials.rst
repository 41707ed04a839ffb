Run 21: the compact derivative's placement trials
=================================================

The derivative places release 2.0's synthesized scan netlist (82,224 cells)
on the 55% outline: core 175.014 x 125.01 um, die 177.174 x 127.17 um. The
macro columns keep release 2.0's 30.24 um pitch from y 4.32 um. Each trial
ran the floorplan, grid, scan and placement stages at 1 GHz with seven flow
threads, and was judged at placement and global route before any detailed
routing. A trial is accepted when no band fills more than 80% of its rows
after placement repair and global route has no overflow.

Trials
------

Row fill is placed cells and taps over the rows of each band after
placement repair (``make flow-script SCRIPT=report_band_fill``). Crossing
nets have placed pins both west and east of column A (``make flow-script
SCRIPT=report_column_crossings``); 1,573 of the 1,855 M6 tracks over the
column are free of the grid. Timing is ``func_aged`` at SS and 1000 ps, on
placement estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - west / logic / east fill (%)
     - nets across column A
     - global route
     - WNS / TNS (ps)
     - placed cells
   * - release 2.0
     - (for comparison, run 20's placement)
     - 69.3 / 51.2 / 10.2
     - 1,060
     - no overflow
     - -177.1 / -28,009
     - 93,322
   * - 1
     - the plan's bands: east band 24.24 um, west band 108.65 um; density 0.72
     - 72.5 / 77.8 / 44.6
     - 1,922
     - overflow, 140 gcell edges short, up to 146% near (115.1, 2.3) um
     - -132.2 / -9,471
     - 94,700
   * - 2
     - density 0.78, release 2.0's
     - 74.6 / 84.5 / 24.0
     - 1,819
     - overflow, 36 gcell edges short, up to 146% near (110.6, 1.1) um
     - -131.0 / -10,435
     - 94,146
   * - 3
     - east band 20.784 um, channel 18.6 um, west band 112.10 um; logic band
       capped at 50% and east band at 25% during global placement
     - 81.0 / 48.0 / 17.8
     - 1,565
     - no overflow
     - -194.8 / -13,656
     - 94,092
   * - 4
     - logic cap 60%
     - 80.8 / 49.3 / 16.0
     - 1,507
     - no overflow
     - -202.6 / -30,292
     - 93,849
   * - 5
     - density 0.74
     - 80.0 (80.01) / 52.2 / 17.3
     - 1,442
     - no overflow
     - -153.1 / -15,229
     - 93,951
   * - 6
     - density 0.70; accepted, then routed
     - 79.2 / 52.7 / 25.4
     - 1,251
     - no overflow
     - -120.3 / -11,141
     - 94,487
   * - 7
     - density 0.74, east band 20.352 um, west band 112.54 um; routed
     - 79.8 / 50.3 / 17.6
     - 1,612
     - no overflow
     - -101.8 / -5,517
     - 93,727
   * - 8
     - density 0.72; routed
     - 79.4 / 53.0 / 19.2
     - 1,366
     - no overflow
     - -77.5 / -6,398
     - 93,984
   * - 10a
     - logic band 23.0 um, west band 114.70 um; density 0.78; routed
     - 79.2 / 54.1 / 17.8
     - 1,497
     - no overflow
     - not run
     - 94,010
   * - 10
     - as 10a at density 0.76; routed
     - 79.3 / 51.2 / 17.2
     - 1,521
     - no overflow
     - -150.8 / -9,059
     - 93,775
   * - 11
     - as 10, with ``clk`` in release 2.0's pin order; accepted
     - 79.7 / 49.8 / 18.0
     - 1,532
     - no overflow
     - -127.1 / -10,193
     - 93,906

The first bands overflowed
--------------------------

The plan took 8.6 um of the width from the west band and 6 um from the east
band. At release 2.0's distribution of cells the west band would then fill
81.4% of its rows. Placement did not keep them there: trial 1 moved about
1,000 um2 of west band cells across column A into the logic band (77.8%)
and the east band (44.6%), and 1,922 nets crossed column A against its
1,573 free M6 tracks. The router's congestion report puts every overloaded
gcell over column A, in the gaps under, over and between its macros, where
the horizontal layers below M6 are open (``21-congestion-trial-1.png``,
drawn from the report by ``scripts/congestion_map.py``: yellow up to 10%
over the reported capacity, orange to 30%, red to 50%, magenta above).

.. code-block:: text

   [WARNING GRT-9012] 20% of the die asks for more than detailed routing can
   fill, up to 146% near (115.1, 2.3) um. With 5241 tracks over 115% and 140
   gcell edges short of free tracks (0.4 tracks a crowded gcell)
   [WARNING GRT-0115] Global routing finished with congestion.

Trial 2 went back to release 2.0's density, which only moved the surplus
from the east band to the logic band (84.5%). The cause is the width, not
the density. Release 2.0's east band holds 392 um2 of cells in 3,829 um2 of
rows, 10%, because it is as wide as the fill channel needs and no more is
placed there. From trial 3 on, the east band is 20.8 um, with an 18.6 um
fill channel (the least that two M7 tracks a pin allow is 18.4 um), and the
west band gives only 5.2 um. Caps on the logic and east bands during global
placement keep the west band's small surplus from crossing in bulk. They
are partial blockages that placement drops with the pin strips.

The caps brought the crossing nets under the free tracks, but at release
2.0's density the west band kept 81% of its rows. Lower densities spread
the surplus into the logic band: 0.74 gave 80.01%, 0.70 gave 79.2%, and
trial 6 was accepted.

Trial 6 routed
--------------

Trial 6 routed with no violations and met setup at 1 GHz, but the final
layout missed two targets (flow's own checks, open extractor):

.. code-block:: text

   PASS timing 7_eco yampa_rob_1g_func_aged.sdc slow: setup WNS 48.3 ps TNS 0.0 ps, hold WNS 24.2 ps TNS 0.0 ps
   PASS timing 7_eco yampa_rob_1g_func_aged.sdc fast: setup WNS 281.1 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   FAIL utilization 7_eco: 98155 placed cells (ceiling 98000), synthesized utilization 55.01 % (target 55.0 %), placed 69.68 %
   PASS transitions 7_eco slow: 0 data pins over 100 ps (highest 95.4 ps at port opnd_value[268]), ...

- The count. Placement repair found 6,203 slew violations and put in 12,014
  buffers, against 5,784 and 10,883 in release 2.0. The lower density
  spreads the cells and lengthens the nets. At 0.74 (trial 5) placement
  ended with 536 fewer cells than at 0.70.
- The transition. The output ``opnd_value[268]`` is driven by an INVx11
  51 um east of its pin. The ECO sizes the driver of every data pin over
  92 ps, but the timer names a port by the port alone, and the sizing looked
  each name up as a pin and skipped it. The ECO now takes ports too.

Trial 7 therefore took density 0.74 and one more macro grid step
(0.432 um) from the east band for the west band, which brought the west
band to 79.8% of its rows and the placed count 760 cells below trial 6's.
Its crossing nets rose to 1,612, over the free tracks, with no overflow in
global route (``21-congestion-trial-7.png``: 1,497 gcells over the adjusted
capacity by more than 30%, all with free tracks), but the ECO's routes over
the column failed (below). Trial 11 (``21-congestion-trial-11.png``) crosses
with 1,532 nets.

Routed trials 7 to 10
---------------------

Each trial below ran to the final layout; figures are the flow's own
checks on it (open extractor).

.. list-table::
   :header-rows: 1

   * - trial
     - ECO
     - setup 1 GHz / hold FF aged (ps)
     - placed cells
     - highest data / clock transition (ps)
     - other misses
   * - 6
     - run 20's
     - +48.3 / +9.0
     - 98,155
     - 95.4 (port ``opnd_value[268]``) / 53.4
     -
   * - 7
     - run 20's
     - +61.6 / +5.1
     - 97,676
     - 175.7, 19 pins over 100 / 50.1
     - 3 trunk pieces off M5 and M6 (2.1 um)
   * - 8
     - ports sized, hold repaired after the sizing
     - +37.8 / +9.0
     - 98,068
     - 95.9 / 71.2 (ECO repeater input)
     -
   * - 9a
     - as 8, tree skew bound 45 ps, repeater feed sized
     - +37.8 / +7.9
     - 98,082
     - 95.9 / 69.7
     - skew 55.6 ps, the bound had no effect
   * - 9b
     - as 9a on trial 7's placement
     - +53.4 / +8.7
     - 97,676
     - 159.2, 14 pins over 100 / 46.2
     - 1 trunk piece off M5 and M6 (0.7 um)
   * - 10a
     - as 9a
     - +48.2 / +8.8
     - 97,822
     - 107.9, 2 pins over 100 / 49.2
     -
   * - 10
     - as 9a
     - +61.5 / +9.0
     - 97,185
     - 94.9 / 52.4
     -
   * - 11
     - as 9a, and back to the sizing's constraints before routing
     - +44.5 / +9.0
     - 97,807
     - 117.7, 7 pins over 100 / 58.0
     -
   * - 11
     - and the slew repair on the ECO's routes
     - +32.7 (ECO's own) / +9.0
     - about 97,820
     - 94.8 / 58.0
     -

- The count. After placement, the tree and hold repair add 3,700 to 4,100
  cells in every trial, so the count follows the placement. Hold repair
  adds 440 to 590 more cells than in release 2.0, because the derivative's
  tree puts 10 to 20 ps more insertion on the inputs and 50 to 55 ps of
  skew against 40 ps, and each input path and each output launched from an
  early leaf needs more padding. A tighter skew bound for the tree builder
  (45 ps, trial 9a) left the skew as it was and was dropped. The density
  sets the rest: at 0.70 and 0.72 placement repair put in 1,165 and 660
  more buffers than in release 2.0.
- The routes over column A. At 0.74 with 1,612 nets across column A
  (trials 7 and 9b) the ECO's sizing moved pins of nets that cross the
  column, and their new routes detoured around it: a write queue register
  in the logic band whose net reaches an OAI22 20 um west of the column came
  back at 159 ps. With 1,366 to 1,521 crossing nets (trials 8, 10) no ECO
  route passed 100 ps.
- Hold. The ECO's transition sizing runs after its hold repair. A larger
  flop loads its clock leaf, so the registers on that leaf capture later:
  a scan hop fell from 9.1 to 5.1 ps in trial 7. The ECO now repairs hold
  again under each mode after the sizing, and then returns to the sizing's
  constraints, since the global router weighs nets by the timing in force;
  without that return release 2.0's routes changed.
- The clock repeater. In trials 8 to 10a the ECO's repeater for the far
  macro clock buffers of column B sat on a trunk net 30 um from its driver,
  and its input read 69 to 71 ps. Sizing the trunk's driver up (trial 9a)
  gained 1.5 ps. Trial 10's tree needed no repeater.
- Ports. The ECO now sizes the driver of an output port over 92 ps, which
  it skipped before: the timer names a port by the port alone.
- Slews after the ECO's routes. Trial 11's ECO sized 31 drivers, and the
  new routes of the nets around them left seven data pins at up to
  117.7 ps, which the sizing, timed before routing, could not see. The ECO
  now reads the router's extraction of its own routes, and where a data pin
  is over 100 ps it runs the slew repair on the routes, legalizes, and
  routes the nets that the repair changed: on trial 11, 11 pins repaired
  and 12 nets routed again, with no violation. Release 2.0 has no such pin,
  and its DEFs are unchanged.

The pin sequence check on trial 10's views failed: ``clk``, placed at mid
height, stood above ``opnd_value[285]`` where release 2.0 has it below.

.. code-block:: text

   line 377: reference west,375,core,,clk, candidate west,375,operands,4,opnd_value[285]
   line 378: reference west,376,operands,4,opnd_value[285], candidate west,376,core,,clk
   CHECK FAIL pin_sequence: 2 of 1757 rows differ from views/yampa_rob_pins.csv, first at line 377

The derivative's settings now name the two ports that ``clk`` stands
between, and the floorplan puts it on the M6 track nearest their midpoint
(y 63.504 um). Trial 11 is trial 10 with that pin moved by one track;
release 2.0's floorplan is unchanged. Trial 11, with the ECO's slew repair,
is the released layout.

Trials 10 and 11 share one miss: the highest data transition is 94.9 ps
(trial 10) and 94.8 ps (trial 11) against the 93 ps aim. On trial 10 it
sits on a net that the ECO did not touch (``u_status.st_written[37]``, six
loads), which the ECO read at 92 ps or less before it routed. Aiming the
ECO's sizing at 90 ps instead (trial 10c, on trial 10's routed layout)
sized 71 drivers instead of 7, and their new routes left two pins at
103.9 ps and hold at 8.3 ps. The aim therefore stays at 92 ps, and the miss
is listed in ``signoff/pending``. The three attempts on it are the port
sizing (trial 8), the sizing at 90 ps (trial 10c) and the slew repair on
the routes (trial 11).

Placed timing of trial 11
-------------------------

At 1000 ps in ``func_aged`` at SS, 232 endpoints fail on placement
estimates (``make flow-script SCRIPT=report_endpoints``):

.. code-block:: text

   class                                        endpoints     TNS (ps)   WNS (ps)
   register u_rename -> u_operand                     202      -9906.6     -127.1
   register u_rename -> u_rename                       29       -284.5      -16.8
   register u_writeback -> u_operand                    1         -1.5       -1.5

   worst path of each class
   register u_rename -> u_operand                 -127.1  u_rename.d2_valid_q$_DFFE_PP_/QN -> u_operand.fwd_value_q[1][21]$_DFF_P_/D

Every failing path is a register path into the operand unit or the rename
stage, on the fan-out of the rename stage's D2 registers, the class that
release 2.0's setup repair after the clock tree closed. No port, macro read
or clock gate enable fails. Trial 10's placement showed the same classes,
with the core reset's fan-out into the result cache as well (59 endpoints,
-150.8 ps), one net that the tree stage's repair buffers.

Checks on the way
-----------------

- ``make check-pin-pitch-fails``: the floorplan refuses a 13.8 um fill
  channel with "M7 pins stand 0.0962 um apart, under two tracks (0.1280 um)".
  The check it replaces took the first layer's pitch alone, and 13.8 um
  passed it.
- ``make check-layout-digest``: release 2.0's eight stage DEFs, built from
  the shared scripts after the settings moved into their own file, equal
  those of a rebuild of 229da91 byte for byte. ``check-layout-digest-fails``
  sees the check fail when the M9 straps move one track.
- The spare distance check on release 2.0's final layout: 445 of 10,541
  registers over 20 um, worst 46.37 um (``u_writeback.wbp_value[138]``); 288
  of them are the fill registers. It applies to the derivative alone.
