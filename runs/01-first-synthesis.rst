Run 01: first synthesis of the full RTL
=======================================

The first synthesis of the whole block, at commit b86bb4b with eight result
cache lines, used the flow's first script, which priced leakage and so mapped
most cells to RVT.

========================  ==========
figure                    value
========================  ==========
cells                     95,618
cell area                 10,187 um2
flops                     9,899
RVT / LVT / SLVT cells    83,240 / 7,048 / 5,330
worst slack (estimate)    -194 ps
========================  ==========

The cells went into the four write queues (about 6,400 each, mainly eight
forwarding lookups a queue and the four-way push selects), the ARF (18,300
for eight read and four write ports) and the status bits (8,000).

Cause and fix
-------------

Each queue answered eight forwarding lookups a cycle, although the plan has a
queue-held value read in place of the macro, through the bank's single read
slot. Commit ac81d33 made the queues answer one lookup a cycle, beside the
macro read, and the bank-conflict rule of the interface now counts queue
reads like macro reads. The same RTL then synthesized to 79,759 cells
(-16.6%).
