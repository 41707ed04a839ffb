Run 11: placed cells by origin, fewer repair cells, sign-off's parasitics in the flow
=====================================================================================

Run 11 is the flow of commit 391b695 from the floorplan to GDS on 8 threads,
with sign-off's ``structure``, ``slack``, ``electrical``, ``power`` and
``ir`` checks on its layout (``signoff run --only``).

Where the cells come from
-------------------------

``scripts/report_cell_origin.tcl`` lists every stage database and sorts each
placed cell of the final layout by the stage that added it, the repair that
made it (by instance name and the stage logs), and for hold cells the
constraints of the repair run and the pins they lead to. No cell is left
unclassified. On run 08's layout (130,228 placed cells):

===================================================  =======  ======
class                                                cells    share
===================================================  =======  ======
synthesized logic                                    65,957   50.6 %
synthesized registers, clock gates and tie cells     10,559   8.1 %
scan enable tree                                     467      0.4 %
port buffers                                         1,419    1.1 %
tie cells and buffers at constant macro inputs       1,231    0.9 %
repair in timing-driven placement                    37,610   28.9 %
slew and load repair after placement                 760      0.6 %
setup repair after the clock tree                    6,398    4.9 %
clock tree                                           818      0.6 %
hold repair, clock tree stage                        2,103    1.6 %
hold repair, routing stage                           2,674    2.1 %
hold repair, ECO                                     232      0.2 %
===================================================  =======  ======

Timing-driven placement buffered 17,047 nets for the 100 ps transition limit
and for timing. 10,861 of them took a single buffer, nearly all straight
behind an xp25 to x1 gate, and the 256-load entry selects and decodes took
40 to 51 small buffers each (``_095575_``, an ``INVx3``, 51 buffers for 256
leaves), about six loads a buffer. Of the 5,009 hold cells, 3,249 padded
scan paths, 2,895 of them on chain links between registers under different
clock gates, a median 2.3 um apart: the skew between the gates' subtrees,
not the distance, needed them. 1,216 padded input ports, whose minimum delay
is 0. Hold repair ran under ``func`` (fresh) and the flow's own aged
constraints at both corners in one session. Each tied macro pin had a tie
cell and a ``BUFx10`` of its own.

Fixes, judged at placement and after the ECO
--------------------------------------------

- Placement repair may not add the smallest buffers and inverters
  (``BUFx2``, ``BUFx3``, ``INVxp67``, ``INVx1``, ``INVx2``, the ``HB``
  cells). At placement this took 6,930 cells off; setup repair after the
  tree put back about half.
- Each scan stripe is stitched one clock gate after another. Hold cells fell
  from 5,009 to 1,726, 219 of them on scan paths.
- The constant macro inputs hang on one tie cell for each macro and value,
  with a ``BUFx12f`` for every eight pins: 87 cells in place of 1,231. One
  ``BUFx16f`` for all 64 write mask pins of a macro gave 303 ps of slew at
  sign-off, since a macro input takes 5 fF. The flow's timer did not show
  it, because it propagates the tie cells' constants.

Tried and left out: placement without its own repair and sizing-first setup
repair after the tree (127,416 cells and -10 ps at routing, as in run 07),
the router's "few cells" setup repair (-114.6 ps, 33 slews), and the
router's area price and slack settings (within a few hundred cells).

Flow against sign-off
---------------------

The ECO kept 15 ps of setup margin for a spread between runs that was not
seen again: the ECO stage run twice from one ``6_final`` database, on 4
threads, gave byte-equal DEF, netlist and database, equal to the 8-thread
run. The gap had two causes, measured on run 08's layout. The own timing
report ran on placement estimates at the ECO stage, because it extracted
only stages named ``6_*``. And the router's extraction reads 8.4 % more
wire capacitance than sign-off's from the same rules (median 1.11 a net),
so it timed setup 2.7 to 27.6 ps short at every endpoint within 150 ps of
sign-off's slack. The router's timer, the derates, the clock propagation and
one SPEF for both corners were not causes: with sign-off's SPEF read, the
router reproduced sign-off within 0.12 ps. The routed stages now get a SPEF
from the open extractor, which the ECO, the final reports and the hand-off
read.

====================================  ========  ==========  ==========
run 08's layout, worst slack (ps)     sign-off  flow before  flow after
====================================  ========  ==========  ==========
setup, ``func_aged``, slow            76.2      58.1        76.1
setup, ``func``, slow                 126.5     109.3       126.4
hold, fast, all four modes            7.9       8.3         7.9
hold, slow, all modes                 23.5      24.0        23.5
setup, ``shift_aged``, slow           4144.8    4141.8      4144.8
====================================  ========  ==========  ==========

Port paths still read 18 to 40 ps pessimistic in the router, which picks a
different reference register for the port delays and takes its early
latency; the flow errs on the safe side there. The ECO margins are now 5 ps
for setup and 2 ps for hold: they cover the nets that the ECO routes again,
which cost 2.1 to 2.3 ps of setup on two trial layouts.

Results
-------

=====================================  ===============  ===============
figure                                 run 10           run 11
=====================================  ===============  ===============
placed cells                           130,945          122,510
repair in timing-driven placement      not counted      31,402
hold cells                             not counted      1,726
setup, ``func_aged`` at SS (sign-off)  +72.1 ps         +69.4 ps
setup, ``func_aged`` at SS (flow)      +45.9 ps         +69.6 ps
hold, fast (sign-off / flow)           +7.5 / +7.6 ps   +5.9 / +6.0 ps
slew, capacitance (sign-off)           pass             pass
drop VDD / VSS (sign-off)              1.76 / 1.64 %    1.77 / 1.64 %
power on the workload (sign-off)       108.2 mW         108.5 mW
clock skew, slow (own report)          65.0 ps          75.0 ps
trunk wire off M5 and M6               0                0
=====================================  ===============  ===============

The skew rose because the ECO's repeater now stands before every macro clock
buffer more than 60 um from its driver: the reroute of a resized driver's
net had added 14 ps of slew that the ECO had not seen (64.7 ps at two macro
clock pins in a trial). The count is still 2.5 times the first plan's
49,000; the plan now derives the size unit by unit, and the pending list
keeps the miss. The other sign-off checks were not run on this layout.
