Run 23: release 2.2, the reset repairs laid out and signed off
==============================================================

Release 2.2 changes the RTL in three places where a reset meets traffic
(commits b7553a3 and b88f4ed) and lays out both layouts again in all
layers. This record gives the bench and proof results on the repaired RTL,
the placement finding that moved the retirement qualifier, the ECO change
that the new full-size layout needed, and the derivative's routing trials.
Each layout's flow ran with its own thread count (8 and 7).

The three bugs and their tests
------------------------------

The locked bench and model were copied again. On release 2.1's RTL both
reset runs (``+test=reset``, seeds 1 and 2) fail: first on an ARF value
that no ``ret_*`` report wrote (cycle 2455: r8 reads a71d8c78f27dd257,
expected 403966a5fb7861bf), and, with that mended, on ``CONFLICT[1]``
read across a four-cycle core reset returning 0 without PSLVERR, and on
a ``STATUS`` read right after ``presetn`` ending with PSLVERR.

=====================================================  =====================================
part taken back from the repaired RTL                   first failure in the reset runs
=====================================================  =====================================
the reset qualifier of the R1 ARF write                 ARF value not reported (cycle 2455)
the settle hold after the APB reset                     read of 008: pslverr 1, expected 0
the armed acknowledge (serve only after req was low)    CONFLICT[1] across a reset returns 0
``core_alive`` waiting for both handshakes              no apb_pready within 16 pclk cycles
the withdrawal of the configuration request             later counter reads end with PSLVERR
=====================================================  =====================================

With all parts in, the twelve bench runs pass at 900 MHz with four result
cache lines (``make bench-cache``). ``make proof`` proves all 36 asserts
with k-induction and with PDR and reaches the 24 covers; ``make
proof-fails`` sees all ten broken copies fail (71 s).

``tb/reset_windows_tb.sv`` (``make reset-windows``) checks the interface
page's leaving-reset rules: 806 trials at each of 1.0 and 1.111 ns, 0
failures. ``make reset-windows-fails`` takes back the settle hold, the
armed acknowledge and ``core_alive``'s wait, one at a time, and the bench
fails each (for example, without the armed acknowledge a ``STATUS`` read
set up in the pclk cycle after a four-cycle ``rst_n`` pulse ends without
PSLVERR).

The qualifier of the ARF write
------------------------------

The first repair qualified the whole R1 ``retiring`` term with the reset.
That term also drives the alias table clear, so the core reset's
synchronizer output entered the rename compare cone and the result cache
behind it. Synthesis made ``rst -> u_result_cache.order_q`` its worst path
(-128.6 ps at 900 MHz), and timing-driven global placement followed it:

=================================  ================  ================  ==============
derivative placement               placed HPWL (um)  repair buffers    final cells
=================================  ================  ================  ==============
release 2.1 netlist (run 22)       692,314           11,468            97,812
reset in ``retiring``              786,061           13,344            99,650
reset in the ARF write only        688,405           10,675            see below
release 2.1 retirement, rest new   714,113           11,838            not routed
=================================  ================  ================  ==============

The first layout also failed seven clock pins over 60 ps, and the
full-size layout took 13 % more vertical wire. The alias table and the
entry state are reset at that edge whatever R1 clears, so only the ARF
write carries the qualifier (b88f4ed).

Full-size layout
----------------

On the repaired netlist the full-size layout met every own check but one:
an OAI221xp5, which has no larger twin, drove 139 ps at SS into the buffer
that the ECO's repair of its own routes had put at the far end of its net.
The ECO now puts a BUFx4 beside such a driver (f98e23c); one was needed.
The layout then met every own check:

==============================================  =========================
figure (own reports, 7_eco)                     value
==============================================  =========================
setup, 1 GHz aged constraints, SS               +6.3 ps
hold, 1 GHz aged constraints, FF                +6.8 ps (aim 9 ps)
placed cells (ceiling 98,000)                   97,807
SLVT share                                      7.04 %
clk skew / insertion, SS                        47.1 / 263.6 ps
port register clock arrival against 1.3         -3.4 ps SS, -2.9 ps FF
highest data transition, SS / FF                96.6 / 86.3 ps
highest clock transition, SS                    53.3 ps
==============================================  =========================

A clean checkout of 4d86772 built the same eight stage DEFs (``make
check-layout-digest``).

Derivative routing trials
-------------------------

On the repaired netlist the derivative placed well (688,405 um placed
HPWL, 1,447 nets across macro column A against 1,532 in run 22), but
detailed routing did not close around the south-west corner of column A,
the bottom macro ``u_bank3_operand`` at x 115.8 um, y 4.32 um: 20 to 55
violations, most of them shorts on M6 over the macro's west edge and in the
4.3 um channel under it ("pins or wires hemmed in by obstructions or
supply wires"), and the trunks of two gated clocks (``_011135_``,
``_011136_``) routed alone again round after round. The ECO's own routing
left 25 violations after its retries, so no layout was written. Trials A to
D keep that placement and tree (their ``5_cts.def`` is the same file) and
cut the global router's capacity near the corner in the routing stages
only:

=====  ====================================  ==============  ===================================
trial  capacity cut                          6_route left    result
=====  ====================================  ==============  ===================================
A      0.3 on M2, M4, M6 in 112-120 x 0-24   3               ECO 28 violations, stopped
B      0.5 on M2, M4, M6 in 110-126 x 0-34   1               ECO routed clean, but a gated
                                                             clock trunk detoured: 180 ps at a
                                                             tree buffer, clk skew 115 ps, hold
                                                             -19.3 ps at FF
C      B plus 0.8 in 113-119 x 0-6.5         21              stopped
D      0.5 on M2 and M4 only, as B           78              stopped
=====  ====================================  ==============  ===================================

Cutting M6 moved the gated clock trunks, which run on M5 and M6, and
cutting more only moved the shorts. The corner needs room at placement:
trials E and F keep global placement out of the channel under column A.

======  ===============================================  ==============  =====================================
trial   kept nearly free of cells (5 %) in global        6_route left    result
        placement
======  ===============================================  ==============  =====================================
E       113.6-126.3 x 0-4.32 um, the channel under       2               ECO routed clean, every own check
        column A with the column's halos                                 passed; accepted
F       109.0-126.3 x 0-4.32 um, and 109.0-113.6 x       about 900       stopped
        4.32-12.0 um at 30 %
======  ===============================================  ==============  =====================================

Trial E's placement: 707,311 um placed HPWL, 11,060 buffers from the first
placement repair. Its west band fills 81.9 % of its rows after that repair
and 82.7 % on the final layout, over the plan's 80 % acceptance bound, and
1,612 nets cross column A at the end (1,573 free M6 tracks). The global
router reports no edge short of free tracks. Trial E was taken because it
routed clean and passed every own check; no other trial routed. Its own
reports (7_eco, 1 GHz aged constraints): setup +54.8 ps, hold +9.0 ps,
97,129 placed cells, SLVT 6.74 %, clk skew and insertion 49.8 / 261.4 ps
at SS, highest clock transition 59.6 ps, highest data transition 97.0 ps
at SS. A clean checkout of fb7ed85 and 00874dc rebuilt the same stage DEFs
as trial E (compared by digest, floorplan to ECO).

First sign-offs
---------------

On the first machine the full-size layout was signed off from a clean
checkout of a6587dd (``make signoff SIGNOFF_LAYOUTS=yampa_rob``): SIGNOFF
PASS for ``yampa_rob_1g`` and ``yampa_rob``, with the figures below. Its
own checks passed but for one failing case: on the layout with its clock
root swapped for a BUFx4 the clock arrival check failed at SS (+12.0 ps)
but passed at FF (+5.0 ps), so the make exited 1. With a BUFx2 (a037a23)
the check fails at both corners (+21.9 and +7.5 ps). The derivative's two
sign-offs were started by hand from a clean checkout of 00874dc, beside
the full-size 900 MHz sign-off: ``yampa_rob_c`` passed, and
``yampa_rob_c_1g`` was killed for want of memory with three sign-offs
running at once. Its restart was cut off when that machine was shut down,
and the build folders went with it; only the figures in this record
remain of those runs.

Release sign-off
----------------

On a new machine, from a clean checkout of a037a23 with an empty build
folder::

   make signoff SIGNOFF_ARGS=--record

Both layouts ran side by side (8 and 7 flow threads, sign-offs with 4
threads, two at a time). The full-size layout's stage DEFs equal the
digests recorded at 4d86772 (``make check-layout-digest``), and its
figures equal the first machine's to the last digit. The make exited 0.
Sign-off wrote each configuration's figures into ``runs/signoff.csv``.

==================  ====================  ===================================
configuration       layout                verdict
==================  ====================  ===================================
``yampa_rob_1g``    full-size, 1 GHz      SIGNOFF PASS, 29 passed; frozen,
                                          antenna, levels, faults and record
                                          not applicable
``yampa_rob``       full-size, 900 MHz    SIGNOFF PASS, 29 passed, as above
``yampa_rob_c_1g``  derivative, 1 GHz     SIGNOFF PASS, 29 passed, as above
``yampa_rob_c``     derivative, 900 MHz   SIGNOFF PASS, 29 passed, as above
==================  ====================  ===================================

=====================================  =====================  =====================
figure (sign-off)                      full-size              derivative
=====================================  =====================  =====================
setup, ``func_aged`` at SS, 1 GHz      +6.5 ps                +55.5 ps
setup, ``func_aged`` at SS, 900 MHz    +117.5 ps              +160.2 ps
hold, ``func_aged`` at FF              +6.9 ps                +9.0 ps
highest data slew at SS                97.3 ps                96.9 ps
power on the workload, 1 GHz / 900     124.5 / 112.1 mW       123.1 / 110.9 mW
leakage                                1.34 mW                1.32 mW
static drop VDD / VSS, 1 GHz           2.39 / 2.30 %          2.30 / 1.61 %
static drop VDD / VSS, 900 MHz         2.16 / 2.07 %          2.07 / 1.45 %
standard cell area                     13,149.3 um2           12,939.8 um2
signal wire                            969,305 um             933,990 um
=====================================  =====================  =====================

Own checks after sign-off: scan shift and four-state pass on both layouts
(16 of 16 chains); the derivative's models are within 0.84 ps under either
grade's constraints; every register of the derivative is within 19.04 um
of a spare group; the transition, spare, digest, view, pin sequence, pin
pitch and clock arrival checks fail on their bad inputs, as they must; the
counter proof, its ten broken copies, the reset window bench and its three
failing cases pass.

CI (``.ci/run`` with an empty HOME, clean clone of a037a23, first machine)
passed in 917 s.
