Release 1.3 patch set
=====================

Release 1.3 changes one register: any access to ``CONFLICT[b]``, read or
write, returns the count and restarts the counter from the same cycle's
event, so that a counter read at intervals loses no event. Release 1.2's
sources stay as they are. ``make eco-source`` copies the RTL, the bench, the
models and the interface page into ``build/eco/src`` and applies these
patches in order:

=========================  ==============================================
patch                      changes
=========================  ==============================================
``1-interface.patch``      the interface page's Registers section
``2-model.patch``          the bench's reference model of the counters
``3-bench.patch``          the bench: exact interval counts on every bank,
                           reads and writes racing a count, back-to-back
                           reads, within the twelve runs
``4-csr.patch``            ``u_csr``: the clear decode without the write
                           term, and the low bit's load on a clear
=========================  ==============================================

The layout of release 1.3 is release 1.2's, changed by metal alone in the
stage ``8_metal_eco`` (``make eco-final``), and ``signoff/yampa_rob_eco.toml``
signs it off against the patched copy.
