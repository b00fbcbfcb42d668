Release 1.5: read-only writes flagged
=====================================

``rtl.patch`` is release 1.5's RTL change: ``ERRORS`` bit 9 (``RO_WRITE``)
for a ``REG_WR`` to ``ID``, ``STATUS`` or ``EPOCHS``, no more ``EPOCHS``
load, and ``ID`` bits 7:0 = 0x02 (interface document, Registers). The RTL of
record holds it, and make takes it back off a copy to build release 1.4's
top (``build/release-1.4/rtl``), which the change starts from.

``patch.tcl`` is the netlist change in the names of release 1.4's final
top, which ``flow/txeq/ro_write.tcl`` applies with spare cells from the
nearest groups. ``used_spares.tsv`` lists the spares that it takes, as the
patch step writes them, and ``make check-used-spares`` holds the two equal.
``eco.mk`` holds the stage's make rules and the own checks of the patched
top. The plan's part on release 1.5 gives the change net by net.
