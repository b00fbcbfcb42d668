Release 1.3: FIFO_DROPS
=======================

``rtl.patch`` is release 1.3's RTL change, the read-only register
``FIFO_DROPS`` at 0x08 (the plan's part on release 1.3). Release 1.3 made it
as an engineering change on release 1.2's routed top, and is built from
commit e29c571, whose make applies this patch to a copy of the RTL.

Since release 1.4 the RTL of record holds the change: the patch was applied
to ``rtl/`` unchanged, and both levels are synthesized and laid out from
it. The patch stays as the record of the change, and ``make
tests-on-release-1.2`` takes it back off a copy of the RTL to show that the
register's two runs fail on release 1.2's RTL.
