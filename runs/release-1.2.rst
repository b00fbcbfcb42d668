Release 1.2
===========

Commit 4e9249c. A fresh clone of it, with an empty build folder, ran
``make -j3 signoff THREADS=4`` in 63 minutes, then ``make views
views-check THREADS=4`` in 7 minutes. Both levels passed under sign-off's
release bars::

  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's final DEF equals release 1.1's (``f1baa8c0d4ec``). The top's
(``4676b49a76bd``) equals that of an earlier build of commit 71d0946, whose
flow files are the same, so the top again came out byte for byte the same
from two clean builds. The record check passed 16 of 16 items on each level
against the figures that the release 1.2 candidate had recorded.
Every figure of the top in ``runs/signoff.csv`` was then renewed from this
build with ``signoff run signoff/txeq.toml --record`` and ``--only``
``placement,routing,slack,power``, then ``design,constrained,exceptions``,
then ``size``. The lane's recorded figures equal this build's, but for
power, 19.1029 mW recorded against 19.1021 mW, and were left as they were.

Every own check that ``make signoff`` runs passed, and each failed on its
planted fault: the floorplan, the lane's layout, both ECO stages, the top's
back-end checks, clock insertion in both modes, the skew schedule, the
hold-cell share, the four-state runs with the ten gate enables known, the
scan shift through all 40 chains, flat timing, the path classes and the
power check of both copies. ``make views`` checked that every scan input of
the lane has its hold arc in the flow's three views and in the three
hand-off views, and ``make views-check`` passed.

What changed after the candidate
--------------------------------

The candidate (commit 0c6c1d8, run release-1.2-candidate) failed flat
timing in shift mode at FF by 4.3 ps, from ``scan_in[7]`` into lane 0's
DAC-domain chain head, and by 2.7 ps from ``scan_in[5]``. Its top-level
timing, both the flow's and sign-off's, saw nothing there, and the extra
20 ps of hold margin that the top's shift repair gives the scan inputs did
not act. The cause was the lane's timing views: they are written from the
functional constraints, which false-path hold from ``scan_in`` because
``scan_en`` deselects every SI pin in that mode, so the models carried no
hold arc on any scan input (the lane's FF view had 8 setup arcs and no hold
arc on ``scan_in``). A view has no mode, and the top reads the same one in
shift mode, so the top could not time hold at the lanes' chain heads at
all.

The views are now written with the scan inputs' hold false path taken off
(``flow/lib/views.tcl``, used by the flow's view step and the hand-off
views). Read through the new FF view, the candidate's layout gave -9.8 ps
at lane 0's ``scan_in[7]`` and -7.1 ps at ``scan_in[5]``, against -4.3 and
-2.7 ps flat, so the model reads 5.5 ps pessimistic there. ``make views``
fails on a view without these arcs; it was seen to fail on the candidate's
views (eight missing arcs). The changed views rebuilt the top from its tree
stage, and the shift repair then added 64 and 5 hold buffers after the
tree and 86 and 2 after global routing (49 and 71 in the candidate).

The release run also stopped once, in an earlier clean build of commit
71d0946: the path classes' planted case copies ``scripts/path_classes.tcl``
into the build folder, and the copy could not find the shift-gate procs
that the script sources relative to itself. Commit 4e9249c has the copy
source them from the project's root; the script itself is unchanged.

Figures
-------

=============================== ======================== ======================== ========================
Figure                          Release 1.1              Candidate 0c6c1d8        Release 1.2
=============================== ======================== ======================== ========================
Power, adapting copy (TT)       159.94 mW                137.09 mW                137.11 mW
Power, follower copy (TT)       157.92 mW (power-1)      131.35 mW                131.37 mW (16.8% below)
Chip, 1 adapting + 79 followers 12.636 W                 10.514 W                 10.515 W
Lane setup, SS / hold, FF       +19.8 / +8.3 ps          +19.8 / +8.3 ps          +19.8 / +8.3 ps
Top setup, SS (sign-off)        +25.0 ps                 +25.2 ps                 +29.0 ps
Top hold, FF (sign-off)         +11.1 ps                 +7.8 ps                  +7.3 ps
Flat, func setup / hold         +24.9 / +8.3 ps          +23.8 / +7.8 ps          +27.6 / +7.2 ps
Flat, shift hold at FF          +4.9 ps                  -4.3 ps                  +7.2 ps (boundary +13.8)
core_clk insertion, skew (SS)   464.5 ps, 40.1 ps        507.9 ps, 39.6 ps        503.5 ps, 36.8 ps
core_clk insertion, skew (FF)   --, 37.8 ps              --                       312.2 ps, 25.1 ps
mon_clk, dac_clkN (SS)          309.4 / 213.1 ps         --                       292.5 / 212.4 ps
scan_clk insertion, skew (SS)   478.4 ps, 48.1 ps        556.3 ps, 80.7 ps        555.8 ps, 81.7 ps
scan_clk insertion, skew (FF)   293.9 ps, 37.8 ps        319.7 ps, 29.8 ps        319.3 ps, 29.3 ps
Memory offsets (SS)             -57.0 to -93.9 ps        -50.6 to -68.9 ps        -47.3 to -69.2 ps
Memory offsets, shift (SS)      -56 to -94 ps            --                       -47.4 to -69.2 ps
Hold cells, top                 6.18%                    6.76%                    6.87% (3.63% after the
                                                                                  tree's repair)
Hold cells, lane                1.27%                    1.27%                    1.27%
SLVT, top / lane                2.1% / 3.1%              1.6% / 3.1%              1.6% / 3.1%
Static IR drop, top / lane      1.47% / 0.47%            1.02% / 0.47%            1.04% / 0.47%
Top's own cells (synthesis)     38,233                   37,855                   37,855
Top cell area                   7,581 um2                7,673 um2                7,682 um2
=============================== ======================== ======================== ========================

A dash marks a figure that the earlier record does not give. Insertion and
skew are over both levels' registers (``make clocks-txeq``); without the
memory offsets, the tree's repair would have needed hold cells of 5.32% of
the top's area at the same stage, against 3.63% with them (document Hold
cells).

Power by group
--------------

Sign-off's power check at TT, split by ``scripts/power_groups.py`` from
each run's ``power/instances.tsv`` (release 1.1 from run power-1's two
runs, release 1.2 from this build's ``make check-power``), in mW. The lanes
count with their own run's 19.1 mW, and each memory with its typical-only
model plus the fixed power that the limits give it, so every figure here is
an estimate.

================================== ========== ========== ========== ========== =========
Group                              Workload   Workload   Follower   Follower   Follower
                                   1.1        1.2        1.1        1.2        saving
================================== ========== ========== ========== ========== =========
lane 0                             19.10      19.10      19.10      19.10      0.00
lane 1                             19.10      19.10      19.10      19.10      0.00
lane 2                             19.10      19.10      19.10      19.10      0.00
lane 3                             19.10      19.10      19.10      19.10      0.00
accumulator memory                 10.06      5.68       10.04      4.13       5.91
loopback memory                    9.09       6.41       9.08       6.13       2.96
reference memory                   9.09       6.69       9.08       6.13       2.96
weight memory 0                    8.09       5.16       8.11       5.19       2.93
weight memory 1                    8.09       5.17       8.11       5.20       2.91
weight memory 2                    8.09       5.16       8.12       5.18       2.93
weight memory 3                    8.09       5.15       8.10       5.17       2.93
adaptation: gradient               5.97       6.01       5.16       5.18       -0.02
clock tree                         5.70       5.31       5.70       4.92       0.77
adaptation: window                 2.71       1.72       1.91       0.01       1.90
status                             2.05       2.02       2.00       2.00       0.01
weight writer                      1.59       1.61       1.59       1.61       -0.02
adaptation: capture                0.78       0.79       0.77       0.78       -0.01
adaptation: acc_pipe               0.71       0.73       0.47       0.48       -0.01
packet decoder                     0.72       0.66       0.72       0.67       0.05
sample input                       0.63       0.61       0.63       0.61       0.02
adaptation: monitor side and FIFO  0.50       0.50       0.49       0.49       0.00
adaptation: weight_out             0.48       0.06       0.43       0.01       0.42
hold cells                         0.43       0.51       0.31       0.36       -0.06
ports and unattributed             0.41       0.40       0.38       0.37       0.01
registers                          0.16       0.16       0.16       0.16       0.00
adaptation: sequencer              0.12       0.14       0.12       0.12       0.00
clock gates                        --         0.04       --         0.03       -0.03
reset synchronizers                0.00       0.00       0.00       0.00       0.00
scan clock                         0.01       0.01       0.01       0.01       0.00
total                              159.94     137.11     157.92     131.37     26.55
================================== ========== ========== ========== ========== =========

The follower saves 26.55 mW, 16.8% of 157.92 mW, against a target of 15%
(23.69 mW). The memory groups give 23.52 mW of it, close to eight clock
pins at the models' 2.96 mW each: the accumulator memory's two clocks, the
two capture memories' clocks and the four weight memories' write clocks,
which stay stopped in a follower. The window engine gives 1.9 mW, the clock tree 0.8 mW and the
weight write-back 0.4 mW. The gradient, the capture and the accumulator
pipe keep free clocks (run gating-1), and their figures did not move. The
hold cells grew by 0.06 mW and the sixteen clock gates cost 0.03 mW. The
adapting copy saves 22.83 mW on the workload run, since its memories' clocks
stop between the accesses of an epoch.

Commands
--------

In the clean clone, after ``make -j3 signoff THREADS=4`` and ``make views
views-check THREADS=4``::

  signoff run signoff/txeq.toml --record --only placement,routing,slack,power --out ...
  signoff run signoff/txeq.toml --record --only design,constrained,exceptions --out ...
  signoff run signoff/txeq.toml --record --only size --out ...
  make skew-schedule-doc RUN=release-1.2 THREADS=4
  make hold-share-doc RUN=release-1.2 THREADS=4
  make path-classes CLASSES_RUN=release-1.2 THREADS=4
  make pictures THREADS=4

Their outputs (``runs/signoff.csv``, ``doc/skew_schedule.rst``,
``doc/hold_share.rst``, ``doc/path_classes.rst`` and the pictures under
``doc/layout``) were committed from that build. The release 1.1 groups of
the power table come from ``scripts/power_groups.py`` run on run power-1's
two output folders.
