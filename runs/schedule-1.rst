Skew schedule and hold cells, schedule-1
========================================

This run wrote the two documents that the specification asks for besides
closure, the skew schedule and the hold-cell share of each level, from a
routed build of commit a4939c4. Make found every stage's checksums
current, so no stage ran again, and both targets read the routed layouts
as they were:

============================================ ============ ==========================================
Command                                      Wall time    Reads
============================================ ============ ==========================================
``make skew-schedule-doc RUN=schedule-1``    15 to 17 s   the top's ``final.odb`` and ``final.spef``
``make hold-share-doc RUN=schedule-1``       31 to 32 s   the top's ``final.odb``, ``tree.odb`` and
                                                          the tree built without offsets, the
                                                          lane's ``final.def``
``make check-backend-txeq``                  2 min 24 s   every top check and its planted fault
============================================ ============ ==========================================

The tree without offsets already stood in this build. Where it is missing,
``hold-share-doc`` builds it first with one more tree stage.

Sign of the setup figures
-------------------------

The schedule's setup slack without an offset had the wrong sign. A setup
path out of an early memory was shown gaining the offset when it loses
it, and a path into the memory losing it when it gains it. The hold
figures were right. The accumulator memory in the old report::

  u_adapt.u_accum_ram.u_macro/wclk  -78.6  -37.9  setup  68.7  147.3
    u_adapt.u_accum_ram.u_macro/rdata_out[0] -> u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D (served)

We checked the direction in a session of our own that set the
accumulator's clock pins to an ideal latency equal to the register mean.
The read path above fell from +68.7 to -51.8 ps and the worst write path
rose from +169.9 to +260.7 ps. They moved by more than the 78.6 ps offset
because an ideal pin loses the credit for the clock path that it shares
with the registers, so the schedule keeps moving the same path by the
offset. The script now takes the sign from whether the pin captures or
launches the path, and it also lists the hold of paths out of the memory,
which an early clock pays for. For the accumulator memory:

=================== ======= ================ ===============
Path                With    Without, before  Without, now
=================== ======= ================ ===============
setup out (served)  +68.7   +147.3           -10.0
setup in (pays)     +169.9  +91.3            +248.6
hold in (served)    +42.2   +4.3             +4.3
hold out (pays)     +165.8  not listed       +203.7
=================== ======= ================ ===============

Slacks are in ps, setup at SS and hold at FF.

What the schedule shows
-----------------------

The memories are clocked 56.9 to 94.1 ps early at SS and 31.5 to 57.5 ps
early at FF::

  pass  7 offsets, each within 120 ps, memories at least 30 ps early, served paths met, every offset with a written reason

Without its offset, the accumulator read would miss setup by 10 ps, and
the worst hold path into six of the seven memories would fail by 7.1 to
27.4 ps (the accumulator's own would keep +4.3 ps). No register has an
offset of its own.

The written reason of the sign-off configuration says that the memories
are clocked 60 to 100 ps before the registers. The reference memory is
56.9 ps early at SS, and every memory is less than 60 ps early at FF. The
top's constraints set no offset and give no reason for one, because the
offsets come from the tree stage. Neither file was changed here.

Hold cells
----------

=============================== ========== ===================== ======
Layout                          Hold cells Hold / standard cells Share
=============================== ========== ===================== ======
``txeq_lane``, routed           727        54.4 / 4,290.6 um2    1.27%
``txeq``, routed                5,885      480.7 / 7,578.6 um2   6.34%
``txeq`` tree, memories early   2,735      211.8 / 7,270.1 um2   2.91%
``txeq`` tree, without offsets  4,159      322.8 / 7,334.5 um2   4.40%
=============================== ========== ===================== ======

The offsets saved 1,424 hold cells after the tree's repair, about as many
as the plan's three to five on each of some 430 inputs, but only 111 um2,
1.49 points of the share. The plan's reason for them, that these buffers
alone would take the share past 8%, does not hold at the tree stage. The
build without offsets is not asked for 0 ps exactly: its memories end
24.1 ps early to 1.7 ps late at SS.

The hold-cell check now reports the worst hold slack at FF alone, where
it took the worst of both corners, and the lane's cell check gives the
count and both areas on its hold line.

Not checked
-----------

Every figure rests on the memories' typical-only views. The build without
offsets stops after the tree, so its routed share is not known. The
table gives no hold slack for the lane, whose check reads its DEF. Sign-off
was not run again, since no layout changed.
