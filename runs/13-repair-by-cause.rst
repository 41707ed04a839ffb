Run 13: placement repair by cause, 123,093 to 96,983 placed cells
==================================================================

Run 13 is the flow of release 1.1 (``make final`` on 8 threads in the
working tree) from the netlist of release 1.0, whose synthesis and RTL are
unchanged: 82,019 synthesized cells and 9,909.8 um2 in the scan netlist. The trials below were judged at placement and after the clock tree
on copies of the flow, and the few that held the count there were routed.
The sign-off figures of this layout are those of run 14, which rebuilt it
byte for byte from a clean checkout.

Causes
------

The placer's own repair passes made most of the growth. Timing-driven
global placement repaired twice, at overflows of 0.3 and 0.18, and kept what
it did: the first pass alone added 37.5 % of the cell area, and 36,375 cells
named ``rebuffer`` stood in the placement of run 12. With those passes not
kept, ``repair_design`` after placement still found 15,721 slew violations
and put in 20,938 buffers in 13,546 nets. On that placement:

- The scan flops were the largest group of drivers, 4,475 of the buffered
  nets. The flow bars the scan flops from repair, because only the scan swap
  puts them in, so repair buffered a flop where an ``SDFHx2`` to ``SDFHx4``
  would have driven the load; an ``SDFHx1`` meets 100 ps only up to about
  6 fF. Unbarring the sizes for repair changed little (118,381 cells), so
  the flow now sizes the flops itself, up the ladder until the output meets
  92 ps: 17,785 buffers in place of 20,938.
- Most logic drivers are ``xp5`` gates with no larger size in the kit
  (``OAI221xp5``, ``AOI221xp5``) that meet 100 ps only up to about 1.9 fF.
  Sizing the other drivers before buffering (the router's sizing pass)
  gave 17,856; both together gave 14,942.
- 9,883 of the violations were on nets of under 2 um, slow only because
  their inputs were slow. Repair did not buffer any of them.
- Synthesis had built its fan-out trees of ``BUFx2`` for loads without
  wires, and repair added 4,910 buffers behind them. Taking the 1,880
  synthesis buffers out before placement took 1,625 cells off.
- Every RVT cell now takes its LVT twin before placement: the same
  footprint, about 15 % less transition, and at the typical corner 0.38 nW
  of leakage a cell in place of 0.04 nW, about 35 uW for the block.

Setup repair after the tree had a cause of its own. On a placement without
the placer's buffers, three clock gate enables in ``u_arf`` missed by
172 ps after the tree, and the full repair sized and rebuffered every path,
including those that met, for area: 20,277 buffers in. Repair by sizing and
threshold swaps first, then the router's repair of the failing paths alone,
closed the same enables with no buffer.

On the global routes, ``repair_design`` treats nets that meet the limit
narrowly as violations "for what routing may add" (3,299 such nets). With a
20 % margin it added 5,217 buffers and took the worst slack from -28.5 to
-191 ps. The extracted routes of the same layout needed 229 buffers. Slews
are now repaired on the extracted routes only, and setup on the global
routes by sizing with 20 ps in hand.

Synthesis was not changed. Its own load model (``wires`` 2, 3 and 5) and
LVT-only libraries improved the placed worst slack from -74 to +24 ps with
the placer's buffers not kept, but grew the scan netlist by 213 to 630 um2,
past the 47 % on which the outline was frozen, and the project's
utilization check refuses that. The synthesis effort and area goal settings
gave the same netlist.

Trials
------

Placed cells, from the same netlist. WNS is the flow's estimate at the
slow aged corner.

=====================================================  =========  =========  =========
trial                                                  placement  tree       final
=====================================================  =========  =========  =========
release 1.0 flow (run 12)                              118,842    122,321    123,093
placer repairs not kept                                105,891    121,027    -
  same, WNS after placement / after the tree           -74 ps     -11 ps     -
scan flop sizes unbarred for repair                    118,381    -          -
LVT twins, flop and driver sizing, no port buffers,    95,046     115,494    -
  density 0.85 without padding, full setup repair
  same, setup repair by sizing, then failing paths     95,046     97,424     -
  same, hold repaired on the global routes only        95,046     95,857     98,526
  same, no output port buffers                         94,234     95,098     98,202
  same, synthesis buffers taken out                    92,564     93,428     96,004
  same, density 0.82                                   92,222     93,106     95,689
  same, input port buffers and scan output buffers     -          -          96,756
  same, density 0.78                                   92,944     93,802     96,844
  same, input buffers held at their size (run 13)      93,247     94,167     96,983
=====================================================  =========  =========  =========

Each routed trial left one failure that the next step had to mend:

- At density 0.85 the ECO buffered a net in a region with no free site
  near the driver, and legalization strung eight buffers along it: setup
  missed by 121 ps. Repair and hold cells had filled some 10 um windows to
  99%, against the 0.82 to 0.85 that placement aims at.
- At 0.72 to 0.80 one to five trunk segments of 0.6 to 1.1 um stayed on
  M3, M4 or M7: detailed routing of all nets had ripped up trunks that the
  trunk pass had routed clean. After each full detailed route the flow now
  routes such trunks alone again, by the same measure as the report.
- At 0.82 one ECO repeater fed five macro clock buffers of three macros in
  two columns and left 74.7 ps at the farthest. Each group of far buffers
  within 20 um now gets its own repeater.
- Without input port buffers the timing models missed the block in four
  port groups, by up to 25.9 ps (``wb_*``, ``fill_in*`` and ``apb_*``
  setup and hold), where the pin drives a wide net in place of one gate.
  Every input has a ``BUFx4`` at its pin again, and ``wb_*`` and
  ``fill_in*`` agree within 3 ps. The outputs keep none.
- Without a buffer of its own each scan output shared the net of a register
  that also drives logic, and the hand-off netlist carried an ``assign`` for
  it, which its own check refuses. Each scan output has a buffer on a net of
  the port's name.
- With input buffers at 0.82 the same region refilled, and the ECO missed
  setup by 141 ps on one ``OAI221xp5`` net, whether its unchanged cells were
  locked or not. At 0.78 the flow passes every own check.
- Hold repair made the input buffer of ``apb_penable`` a delay cell, and the
  models missed by 18 ps there. The input buffers now keep their size, but
  the slow models still read that port's setup 18.5 ps above the block's
  (run 14), and no cause was found.

The ECO now keeps no slew margin on data nets, because it reads sign-off's
parasitics, and repair after detailed routing keeps 5% on the router's
extraction, so that the ECO finds next to nothing to buffer.

Hold was not reduced. Of the 2,761 hold cells, 1,008 pad paths from input
ports to registers, whose minimum input delay is 0, and 552 pad scan links.
Barring ``BUFx3`` and ``BUFx4`` from hold repair saved 155 to 304 cells in a
trial but cost 37 ps of setup on the global routes, and was left out.

Results
-------

Cells by origin (``scripts/report_cell_origin.tcl``):

=================================================  ============  ============
class                                              run 12        run 13
=================================================  ============  ============
synthesized logic and tie cells                    68,157        69,565
synthesized registers and clock gates              10,557        10,557
repair in timing-driven placement                  31,311        0
repair after placement (``repair_design``)         573           11,729
repair after the tree, routing and ECO             40            290
setup repair (buffers and rebuilt logic)           7,746         0
hold repair                                        2,067         2,761
port buffers (run 13: inputs only)                 1,426         708
scan output buffers                                0             16
scan enable tree                                   455           585
clock tree, macro clock buffers, repeaters         674           685
tie cells and their buffers                        87            87
placed standard cells                              123,093       96,983
standard cell area (um2)                           13,651.1      12,813.7
=================================================  ============  ============

Run 12's synthesized logic is 1,408 cells smaller, because its placer and
setup repair took out 3,289 synthesized cells, where run 13 takes out 1,881
before placement (the 1,880 synthesis buffers and one unloaded tie cell) and
no more.

Single-buffer nets of repair: 15,236 in run 12 (12,163 of the placer, 552
of ``repair_design``, 2,521 of setup repair), 3,603 in run 13. Trees of 16
or more buffers: 159 with 4,650 buffers, against 20 with 376. The 256-load
entry selects and decodes take about 17 buffers each in place of 40 to 51,
and the largest net, ``_091848_`` with 613 leaves, takes 54 in place of 84.
Repair builds these trees from ``BUFx6f`` and up after the synthesis
buffers are gone, so no scripted tree and no duplicated register was
needed.

=================================  ===========  ===========
figure (own checks)                run 12       run 13
=================================  ===========  ===========
setup, ``func_aged`` at SS         +70.6 ps     +85.1 ps
hold, fast                         +6.5 ps      +6.3 ps
highest data transition, SS        91.8 ps      97.0 ps
highest clock transition, SS       50.5 ps      50.2 ps
clock skew, slow                   60.0 ps      41.6 ps
SLVT share                         4.8 %        6.9 %
trunk wire off M5 and M6           0            0
=================================  ===========  ===========

The worst setup path after sign-off and the power are in run 14.
