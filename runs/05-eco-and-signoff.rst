Run 05: ECO stage and the full sign-off
=======================================

The layout of run 04 was rebuilt with the flow constraints giving
``scan_en`` a realistic budget, and the new ECO stage (``flow/7_eco.tcl``)
repaired the routed database: clock driver sizing, slew repair, hold at the
fast corner in both the fresh and the aged constraints, setup at the slow
aged corner with a 15 ps margin, and an incremental reroute of the touched
nets. ``make signoff`` then ran the sign-off tool on ``build/flow/7_eco.def``
and ``7_eco.gds`` with ``--record``.

====================================  ==================  ==================
figure (flow's own reports)           6_final             7_eco
====================================  ==================  ==================
setup WNS / TNS, slow aged            -41.6 / - ps        +14.5 / 0 ps
hold WNS, fast aged                   +5.2 ps             +7.7 ps
data / clock pins over the limit      28 / 13             2 / 0
clock skew / insertion, slow          58 / 300 ps         42 / 281 ps
placed cells                          130,419             129,928
router violations                     0                   0
====================================  ==================  ==================

Sign-off
--------

These checks passed: lock, design, bench, coverage, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, power,
parasitics, corners, drc and lvs. Antenna is N/A (ASAP7 has no rules).

::

   FAIL  electrical   13 of 25 items passed
         fail slew/func_aged/SS: 17 pins over; worst rebuffer41494/A 0.1483 ns (at most 0.1)
   FAIL  slack        71 of 72 items passed
         fail setup/func_aged/SS: -0.003869 ns (at least 0), u_writeback.wbp_value[215]
         to u_operand.capture_q[6][23]; 1 of 21763 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.5139 % (at most 3), 24.6 mV at u_destination.u_macro
         fail drop/VSS: 4.0757 % (at most 3), 28.5 mV at u_bank2_retire.u_macro

The flow's extraction and sign-off's differ: the flow read +14.5 ps of setup
slack and two slow transitions, sign-off -3.9 ps and 17. The one failing
setup path runs from a writeback register on the east edge to an operand
capture register on the west edge, across both macro columns.

The drop gathers at the macros: 20 to 28 mV in the columns against 5 to
13 mV over the logic, with 109 mW of workload power and 3 mW a macro. The
grid feeds each macro through the M5 straps over it, which climb to M8 at
10.8 um pitch; that path is the next fix.

The project's own checks on 7_eco: timing, SLVT share (5.5 %), clock skew
and insertion, and fast transitions pass, and so do the scan shift simulation (16 chains,
10,541 registers) and the four-state reset check on the 7_eco netlist. The
placed cell count, 910 um of clock trunk off M5 and M6 (769 um on M7) and
two slow transitions fail.

The run ended in SIGNOFF FAIL, because the pending list was written after it
started. Its figures are in ``runs/signoff.csv``: 109 mW of power on the
bench workload (72 mW in the macros), 29 ps of clock skew and 258 ps of
latency, hold slack +7.4 ps at the fast corner.
