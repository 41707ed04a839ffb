Run 02: placement spent 40,000 buffers
======================================

The first placements on the designed floorplan grew the netlist from about
80,000 to 120,000 to 146,000 cells. About 40,000 of the new cells were
``rebuffer`` instances from timing-driven global placement.

Diagnosis
---------

Placement without timing-driven repair read a worst slack of -563 ps. The
path started at ``test_mode``: the flow's constraints left the pin free, with
its 555 ps input budget, and the reset bypass of both synchronizers took it
into every register at the functional period.

::

   Startpoint: test_mode (input port clocked by clk)
   ...  load_slew22906/Y (BUFx6f_ASAP7_75t_R)      1489.96
   ...  u_result_cache.value_q[0][21]/D            1605.63
   -563.21 slack (VIOLATED)

The second family started at the writeback registers on the east edge and
ran through the writeback judgement to the result cache and the operand
capture registers on the west edge (-270 ps).

Fix
---

Commit 421a7f7 holds ``test_mode`` low in the flow constraints, and the shift
modes time the bypass at 10 ns at sign-off. Commits 35b362f and earlier took
the judgement off the long paths: the snoop now reads the presented
writebacks, and the cache inserts a cycle later.

==========================================  ===========  ============
placement of the LVT netlist (80,002 cells)  before       after
==========================================  ===========  ============
worst slack, slow aged corner               -90 ps       +30 ps
total negative slack                        -14.9 ns     0
placed cells                                119,924      119,537
==========================================  ===========  ============

The buffers stayed. Placement without timing-driven repair found 14,700 nets
over the 100 ps transition limit, most of them high-fanout selects and
decodes, and repair_design put 20,944 buffers on 13,663 nets. The placed
count is therefore far above the planned 49,000 cells; the pending list
states it.
