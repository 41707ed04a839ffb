Run 08: trunks routed first, pad-fed grid and the full sign-off
===============================================================

Run 08 took the findings of run 07 into the flow and ran it from the
floorplan to GDS, then ``make signoff`` on ``build/flow/7_eco.def`` and
``7_eco.gds``:

- the clock trunks keep the default routing rule and are routed first, on
  their own with M7 closed, in the routing stage and in the ECO's reroute;
- the M9 straps stand at a 10 um pitch, so that every bump pad of either
  rail covers two of its straps, and the feed points are the pads' contacts
  along those straps (432 points);
- the fill fence is sized at 30 % density;
- the ECO puts a repeater before macro clock buffers that hang more than
  30 um from their driver.

Three stops came before the layout was final. The ECO placement failed
with DPL-0038, 42 sites short: the fill fence held 1,334 cells in 181 um2
(the 288 flops, their inverters and the hold buffers behind ``fill_in``),
so the fence was enlarged. The next layout met timing, but four macro clock
buffers saw 70 to 77 ps at their inputs, 43 and 74 um from the tree buffer
that fed them, and sizing that buffer up did not mend it. A repeater before
every far sink of the net, tree buffers included, made the slews pass but
delayed those tree buffers too: skew rose from 53 to 84 ps and setup fell
to -3.7 ps by the flow's extraction. A repeater before the macro clock
buffers alone kept 68 ps of skew and +58 ps of setup, and that version was
signed off.

=====================================  ===============  ===============
sign-off figure                        run 05           run 08
=====================================  ===============  ===============
setup slack, ``func_aged`` at SS       -3.9 ps          +76.2 ps
hold slack, fast corner                +7.4 ps          +7.9 ps
pins over 100 ps at SS                 17               0 (worst 83 ps)
clock pins over 60 ps                  0                0 (worst 27 ps)
IR drop VDD                            3.51 %           2.84 %
IR drop VSS                            4.08 %           2.63 %
power on the workload                  109.1 mW         108.4 mW
port register skew, clk at SS          -                12.1 ps
DRC, LVS, routing                      pass             pass
=====================================  ===============  ===============

Sign-off passed 28 checks and failed one, ``record``, whose figures still
held run 05's (setup slack, bench cycles and excepted endpoints moved). The
final run with ``--record`` is run 09. The project's own checks on the same
layout:

.. code-block:: text

   PASS timing 7_eco yampa_rob_func_aged.sdc slow: setup WNS 58.1 ps TNS 0.0 ps, hold WNS 24.0 ps TNS 0.0 ps
   PASS clock_tree 7_eco slow: clk skew 68.0 ps, insertion 296.4 ps; pclk skew 6.0 ps, insertion 62.7 ps (limits 80 and 350 ps)
   FAIL clock_wires 7_eco: 3 trunk segments off M5 and M6 (8.2 um), 2480 pin access pieces (82.3 um) listed apart
   PASS transitions 7_eco slow: 0 data pins over 100 ps (worst 0.0), 0 clock pins over 60 ps (worst 0.0)
   FAIL utilization 7_eco: 130228 placed cells (ceiling 98000), synthesized utilization 46.94 % (target 47.0 %), placed 62.86 %
   SCAN SHIFT PASS (16 of 16 chains, 10,541 registers)
   XCHECK PASS

The drop still gathers at the macros (VDD at ``u_destination``, VSS at
``u_bank2_retire``), 0.16 % under the limit on VDD. The three trunk pieces
left are M4 runs of 2.4 to 3.2 um between an M5 via and a clock gate or
repeater pin, which the report counts as routing since they exceed its
1.5 um pin access length.

The mutant run left one survivor that a better test could catch: bus 0's
valid bit stuck at 1 in the D3 snoop's bus order. The bench now copies live
tags onto idle buses, and that mutant fails three runs.
