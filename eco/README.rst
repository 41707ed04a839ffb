ECOs kept for the record
========================

The layouts of this tree are built in all layers from the sources, so they
need no ECO on an earlier layout. The patches and scripts of earlier metal
changes stay here as they ran. No make target, no CI step and no sign-off
configuration of this tree reads this folder.

Release 1.3
-----------

Release 1.3 changed one register: any access to ``CONFLICT[b]``, read or
write, returns the count and restarts the counter from the same cycle's
event. It was a patch set applied to a copy of release 1.2's sources and a
metal-only ECO on release 1.2's routed layout, rewiring it onto 13 spare
cells. The mainline sources have held this change since release 2.0.

These files are copies of those at commit 2e3bea0 and run there, at the paths given
below; build releases 1.2 and 1.3 from a checkout of that commit with
``make signoff`` (run 16 is their record). They do not run at later commits,
whose sources already hold the patches.

=============================  ===============================  ==========================================
file here                      path at commit 2e3bea0           what it is
=============================  ===============================  ==========================================
``1-interface.patch``          ``eco/1-interface.patch``        the interface page's Registers section
``2-model.patch``              ``eco/2-model.patch``            the bench's reference model of the counters
``3-bench.patch``              ``eco/3-bench.patch``            the bench: interval counts, races with a
                                                                count, back-to-back reads
``4-csr.patch``                ``eco/4-csr.patch``              ``u_csr``: the clear decode and the low
                                                                bit's load on a clear
``8_metal_eco.tcl``            ``flow/8_metal_eco.tcl``         the metal-only stage on release 1.2's
                                                                routed database
``metal_eco.tcl``              ``flow/config/metal_eco.tcl``    its settings
``metal_eco.mk``               ``flow/metal_eco.mk``            make targets ``eco-source`` to
                                                                ``eco-final`` and its hand-off
``eco_design.py``              ``scripts/eco_design.py``        the design description of the patched copy
``yampa_rob_eco.toml``         ``signoff/yampa_rob_eco.toml``   sign-off configuration of release 1.3
=============================  ===============================  ==========================================
