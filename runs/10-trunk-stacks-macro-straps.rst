Run 10: trunks by via stacks, the trunk spacing rule, wider macro straps
=======================================================================

Run 10 is the flow of commit 9f9227d from the floorplan to GDS on 8 threads,
with sign-off's ``slack`` and ``electrical`` checks on its layout
(``signoff run --only``). Sign-off's ``power`` and ``ir`` checks ran on the
layout of commit 57b157d, which has the same grid and placement and differs
only in the one trunk net that the last change routes again. The run took
three changes into the flow.

Trunk layers. In run 08 three trunk nets ran M4 pieces of 2.4 to 3.2 um
between an M5 via and a clock gate or repeater pin. The trunk pass closed
only M7, and the router, which may leave a net's layers to reach a pin,
found a horizontal M4 run cheaper than a climb to M6 and back. The trunk
pass now also closes M1 to M4 (bottom layer M5), so each trunk reaches its
pins by a via stack. On run 08's placement that alone left no trunk segment
below M5, and the pin access pieces fell from 82.3 to 35.2 um.

Trunk rule. With the pass held to M5 and M6, twice the spacing on the trunk
nets routed clean on the same placement, so the rule is back. The wider
macro straps below moved the placement, and one trunk of 159 then ran a
1.3 um M4 jog between two M5 vias beside an M6 strap under the rule. Twice
the width and spacing left two jogs (0.82 and 0.62 um), twice the width
alone one (0.62 um). The trunk pass now routes a net that still drops below
M5 once more without the rule, and 158 of the 159 trunk nets keep it.

Macro straps. The drop gathers at the macros, each of which draws 8 mW on
the workload by sign-off's power analysis, and the worst was the destination
macro at the top of the west band. With every macro at 8 mW and no standard
cell power, the flow's drop analysis of the power stage alone gave, at the
destination macro:

===================================================  ===========
M5 straps over the macros                            VDD drop
===================================================  ===========
0.504 um, four rows of cuts in the stacks (run 08)   20.0 mV
0.504 um, twelve rows                                15.9 mV
1.0 um, four rows                                    13.0 mV
1.0 um, twelve rows                                  10.9 mV
1.5 um, four rows                                    10.5 mV
1.5 um, six rows                                     9.8 mV
2.0 um, four rows                                    9.4 mV
===================================================  ===========

More rows of cuts widen the stacks' M6 pads, which take the M6 tracks that
cross the columns, and straps of 2.0 um leave almost no M5 track over a
macro. The straps are now 1.5 um with four rows. The flow's own drop check
gave each macro 3 mW until now and read 1.45 %; with the 8 mW that sign-off
finds, it reads 1.66 % on VDD and 1.67 % on VSS on this layout.

=====================================  ===============  ===============
figure                                 run 08           run 10
=====================================  ===============  ===============
trunk wire off M5 and M6 (own report)  8.2 um, 3 nets   0
pin access pieces                      2,480, 82.3 um   2,133, 32.0 um
trunk nets with the spacing rule       0 of 159         158 of 159
setup, ``func_aged`` at SS (sign-off)  +76.2 ps         +72.1 ps
hold (sign-off)                        +7.9 ps          +7.5 ps
slew, capacitance (sign-off)           pass             pass
drop VDD / VSS (sign-off)              2.84 / 2.63 %    1.76 / 1.64 %
power on the workload (sign-off)       108.4 mW         108.2 mW
clock skew, slow (own report)          68.0 ps          65.0 ps
placed cells                           130,228          130,945
router violations after the ECO        0                0
=====================================  ===============  ===============

Lines from the reports:

.. code-block:: text

   trunks first: 1 nets again without the trunk rule: clknet_0__011131_
   PASS clock_wires 7_eco: 0 trunk segments off M5 and M6 (0.0 um), 2133 pin access pieces (32.0 um) listed apart
   PASS  slack        72 of 72 items passed, 579 s
   figures: period_ns=1.111 setup_slack_ns=0.072095 hold_slack_ns=0.007531
   PASS  ir           2 of 2 items passed, 617 s
   figures: power_mw=108.21

The other sign-off checks were not run on this layout. The placed cell
count still misses its target and stays on the pending list.
