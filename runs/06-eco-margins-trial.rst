Run 06: larger ECO margins (trial, not adopted)
===============================================

To close the one setup endpoint and the slews that run 05 left, the ECO
stage ran again from the same routed database with a 35 % slew margin
(instead of 15 %) and a 30 ps setup margin (instead of 15 ps), into a scratch
folder. Sign-off then judged slack and electrical alone.

=================================  ==============  ==============
sign-off figure, func_aged at SS   run 05          run 06
=================================  ==============  ==============
worst setup slack                  -3.9 ps         -27.1 ps
failing setup endpoints            1               22
pins over 100 ps                   17              24
=================================  ==============  ==============

The larger margins added buffers on the long east-west nets, and the
incremental reroute of those nets lost more than the repair gained. The
flow's own extraction after the reroute already read -41.6 ps. The settings
of run 05 stay; the next attempt should take sign-off's parasitics into the
ECO session instead of the flow's extraction.
