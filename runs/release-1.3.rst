Release 1.3
===========

Commit e29c571. A fresh clone of it, with an empty build folder, ran
``make -j3 signoff THREADS=4`` in 60 minutes, then ``make
views views-check THREADS=4`` in 4 minutes. The build made
release 1.2's levels first, applied the ``FIFO_DROPS`` patch to the top's
final database and signed off all three under sign-off's release bars::

  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS txeq_fifo_drops: 31 passed; not applicable: antenna, rebuilt, faults

Both released levels came out byte for byte as in release 1.2 (final DEFs
``f1baa8c0d4ec`` and ``4676b49a76bd``), and the patched top's final DEF is
``e493d8e58aaf``. That run's DEF was not kept, so it was compared by its
figures: every figure below equals that of run eco-fifo-drops-1. The record check
passed on each of the three against the figures in ``runs/signoff.csv``.
Every own check that ``make signoff`` runs passed on the released top and
again on the patched top: the floorplan check, the back-end checks, clock
insertion in both modes, the skew schedule, the hold-cell share, scan shift
through all 40 chains, the four-state runs, flat timing, the path classes
and the power check of both copies. Each failed on its planted fault on the
released top. On the patched top the planted faults of the floorplan check,
scan shift, the four-state run, flat timing and the path classes ran again
and were caught; those of the back-end checks and the power check ran on
the released top only. ``make views`` wrote the hand-off views from the patched top, and
``make views-check`` passed.

The patch
---------

The ECO stage and its figures are those of run eco-fifo-drops-1, which this
build repeated exactly. In short, the patch copied 622 gates and 34
registers into release 1.2's routed top and removed 440 gates. Its repair
added 380 more cells and resized no start cell. From the patched top's
sign-off::

  frozen pass ports | 0 changes
  frozen pass pins | 0 changes
  frozen pass pin_order | 0 changes
  frozen pass outline | 0 changes
  frozen pass placement | 0 changes
  frozen pass clock_tree | 0 changes
  frozen pass listed | 0 frozen.except names that match no change
  goals pass cells_added | 1036 (at most 1100)
  goals pass cells_moved | 0 (at most 0)
  goals pass nets_rerouted | 2530 (at most 2700)

The placement and clock-tree comparisons except the 440 removed gates and
the 34 new registers by name. ``make eco-frozen-check`` compared the
committed table with the one that the patch run wrote, and they were equal.

Figures
-------

=============================== ======================== ========================
Figure                          Release 1.2 (this build) Release 1.3, patched top
=============================== ======================== ========================
Setup, SS (sign-off)            +29.0 ps                 +6.2 ps
Hold, FF (sign-off)             +7.3 ps                  +7.2 ps
Flat, func setup / hold         +27.6 / +7.2 ps          +5.7 / +7.2 ps
Flat, shift hold at FF          +7.2 ps (boundary +13.8) +7.2 ps (boundary +14.3)
core_clk insertion, skew (SS)   503.5 ps, 36.8 ps        515.9 ps, 49.3 ps
core_clk insertion, skew (FF)   312.2 ps, 25.1 ps        315.1 ps, 28.0 ps
scan_clk insertion, skew (SS)   555.8 ps, 81.7 ps        555.8 ps, 81.7 ps
Memory offsets (SS)             -47.3 to -69.2 ps        -47.6 to -69.3 ps
Hold cells, top                 6.87%                    6.90% (6,827 cells)
SLVT, top                       1.6%                     2.3%
Static IR drop, top             1.04%                    1.04%
Registers                       9,649                    9,683
Top cell area                   7,682 um2                7,753 um2
Wire length                     393.4 mm                 404.7 mm
Power, adapting copy (TT)       137.11 mW                137.31 mW
Power, follower copy (TT)       131.37 mW (16.8% below)  131.54 mW (16.7% below)
Chip, 1 adapting + 79 followers 10.515 W                 10.529 W
=============================== ======================== ========================

Both power targets of release 1.2 hold on the patched top: the follower at
131.54 mW against at most 134.23 mW, and the adapting copy at 137.31 mW
against at most 159.94 mW. The patch adds 0.20 mW to the adapting copy and
0.17 mW to a follower, in the register block (+0.05 mW), the clock tree
(+0.05 mW), the status queue (+0.04 mW) and the packet decoder (+0.04 mW).
The figures are estimates, as in release 1.2, because the memories have
typical-only models.

Slack by path class
-------------------

The path classes of both tops were timed flat with the lanes from this
build's sign-off netlists and parasitics (``make path-classes`` and ``make
eco-classes``). The document Slack by path class now gives the patched
top. The classes that moved by 5 ps or more in functional mode, in ps:

====================================== ===== ======== ======== =======
Class                                  Check Released Patched  Change
====================================== ===== ======== ======== =======
All paths                              setup +27.6    +5.7     -21.9
Status queue writes                    setup +29.8    +5.7     -24.1
Register block (u_regs)                setup +146.4   +96.7    -49.7
Packets (beat register to decoder)     setup +159.0   +121.3   -37.7
Accumulator bypass                     setup +126.9   +67.4    -59.5
Into lane 0                            setup +301.4   +254.2   -47.2
Into lane 1                            setup +384.0   +347.0   -37.0
Writes into u_adapt.u_loop_ram         setup +195.2   +176.9   -18.3
Accumulator read address               setup +275.1   +263.7   -11.4
Writes into u_weight_ram3              setup +454.8   +445.0   -9.8
Status output (sts_*)                  setup +113.0   +103.3   -9.7
All paths, SS                          hold  +22.2    +16.2    -6.0
Status queue writes, FF                hold  +16.4    +24.1    +7.7
====================================== ===== ======== ======== =======

The worst path of the patched top is the status queue's write from
``u_status.head[1]``, which now passes the ``FIFO_DROPS`` read mux and the
patch's select gates. The accumulator's bypass lost most, because its sums
now also drive copied gates of the queue's read data in the north band.

What failed or went unchecked
-----------------------------

Nothing failed in this build. Three earlier clean builds stopped. The
first two stopped in the patch's equivalence diff, where the equivalence
checker's time-bounded diagnosis left points undecided and the rule failed
as it must. The build of commit c564923 ran
it beside a CI run and the lane's sign-off run and left all 20,513 points
undecided. The build of commit 21dcefe ran it three times beside the lane's
sign-off run and left about 5,650 undecided each time. On a quiet machine
every run decided all points and named the same two, and 14 busy threads
beside it reproduced the failure. Commit 69fad0f has each attempt wait for
free cores and has the lane's sign-off run wait for the diff. Its build
passed the diff at the first attempt and reached ``SIGNOFF PASS`` for the
lane, the released top and the patched top, and then stopped in the patched
top's own checks: the make that runs them reached the patched top's
follower power run through the phony sign-off targets, so it ran the lane's
sign-off again, which emptied the lane's folder while flat timing and the
path classes read it, and both failed. Commit e29c571 names the patched
top's sign-off report there instead, and changes nothing else; ``make -n``
of those checks then starts no sign-off run but the follower's. Before that, run eco-fifo-drops-1 met four
failures of the project's own checks on the patched top (the path classes'
planted load, the floorplan check on routed DEFs, the four-state run's gate
watch and the mutants' keep entries), each fixed as that record gives.

- The patched top's setup margin is 6.2 ps at SS. Its repair saw +3.5 ps in
  the flow's own timing.
- The mutants of the patched top are drawn from the four changed modules.
  At the default seed 28 of 30 and 19 of 20 were caught, and both mutants
  on lines that the patch adds. By hand, seeds 2 and 4 passed and seed 3
  failed at 25 of 30, on release 1.2's logic. Three survivors of the
  default draw are unobservable by reading of the RTL, not by proof.
- CI runs the patched top's bench and mutants (about 2.5 minutes of the
  run), but not its coverage, gate simulation, layout or sign-off, which
  only ``make signoff`` runs.
- What sign-off left unchecked or estimated for release 1.2 (README)
  holds for the patched top alike: a sample of the rule deck's windows,
  random simulation behind part of the equivalence proof
  (9,316 of the patched top's 9,693 registers proved against the RTL,
  the rest in 64 random runs), the memories' typical-only views, one set of
  extraction rules, and no device-level LVS.
