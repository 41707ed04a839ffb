Run 07: layout of the netlist with the ungated fill stage
=========================================================

The fill bus now registers all 288 bits every cycle, so the data registers
lost their clock gate and synthesis gave 82,028 cells (81,804 before). The
flow of run 05 ran unchanged from the floorplan to GDS in 6 minutes on 8
threads. Sign-off then judged parasitics, slack, electrical and IR drop
alone, the last with the pads' contacts as feed points (a point every 2 um
of each M9 strap under a pad) instead of one point at each pad's centre.

==================================  ===============  ===============
figure                              run 05           run 07
==================================  ===============  ===============
setup slack, sign-off               -3.9 ps          +69.1 ps
hold slack, sign-off                met              +6.9 ps
pins over 100 ps at SS, sign-off    17               0
IR drop VDD / VSS, sign-off         3.51 / 4.08 %    2.90 / 2.97 %
clock trunk off M5 and M6           910 um           729 um
placed cells                        129,928          128,935
==================================  ===============  ===============

The new placement met timing with margin (the flow's own extraction read
+60 ps before the ECO), so the ECO stage had little to mend and the slews
that run 05 left did not come back. The drop passes with the pads modelled
as they are built, but VSS has only 18 pads' worth of straps against VDD's
24, because at a 10.8 um M9 pitch a VSS pad covers one strap and a VDD pad
two, and it passes by 0.03 %.

Two further findings decided run 08:

- Clock trunks. Routing the trunk nets alone, before any other net, still
  left 731 um off M5 and M6, so the other nets are not the cause. The
  trunk rule is: with twice the spacing on M5 and M6 and the default on
  M7, the router found M7 cheaper. Without the doubled spacing 155 um were
  left, and with M7 closed for the trunk pass 15 um, all on M4 next to
  clock gate pins.
- Placed cells. Timing-driven placement adds about 43,000 rebuffering cells.
  With that repair turned off (keep_resize_below_overflow 0), the repair
  after the clock tree added them back, and the count after the tree was
  126,659 against 126,215. The setting stays as it was.
