Whole sign-off from a clean checkout
====================================

``make -j3 signoff THREADS=4`` was run on a fresh clone of commit 0ac4406,
with an empty build folder. It synthesised both levels, took each through
placement, scan, clock trees, routing, fill and GDS (the lane's hand-off
views one corner a session), ran the sign-off command on ``txeq_lane`` and
then on ``txeq``, the project's own checks with their planted faults, and
flat timing of both levels. It ended with status 0 after 44.6 minutes of
wall time, with at most three jobs of four threads side by side.

First attempt
-------------

The first clean build, of commit 084e32d, stopped at the DAC path check::

  FAIL  dac_valid3       lane 268.9 ps, top 95.0 ps, slack 15.1 ps
  FAIL  lane at most 290 ps, top at most 89 ps, no negative slack

Each of the 68 DAC outputs had a buffer of placement's repair
(``rebuffer*``, ``BUFx2`` at placement, ``BUFx6f`` after the tree) between
the lane's pin and the port's own ``BUFx12f``, and it took 20 ps of the
top's 89 ps share. The ports have no buffers at placement, and the tree
stage, which gives them theirs, left the repair buffer in front. The build
on which the earlier top records were made (top-route-1, top-signoff-1) had
75 ps there and no such buffer; that build is gone, so why its placement
differed was not traced. The tree stage now takes any buffer between a
lane's DAC pin and the port's buffer out and keeps that net from later
repair (commit 0ac4406). On the same placement that gave 75.1 ps at most
and +32.5 ps of slack, and the second clean build below gave the same.

The lane's stages and figures were the same in both clean builds and equal
to lane-route-1. The top's figures below replace those of top-route-1 and
top-signoff-1, whose build could not be made again from the checkout.

Sign-off
--------

Both runs' summaries, from the make log::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS txeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

  PASS  ir           2 of 2 items passed, 1152 s
  PASS  drc          3 of 3 items passed, 1686 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Two limits of what sign-off ran, from its notes: its deck ran on 36 of the
lane's 72 windows and 106 of the top's 527, and neither equivalence check
was a full proof, since 572 of the lane's 15,986 compare points and 378 of
the top's 30,074 rest on 20,000 random cycles.

============================== ========================= ======================
Figure                         txeq_lane                 txeq
============================== ========================= ======================
Setup, SS                      +19.8 ps (``dac_valid``)  +30.3 ps (gradient
                                                         multiplier)
Hold, FF                       +8.3 ps                   +10.9 ps
Static drop                    0.47% VSS, 0.42% VDD      1.47% VSS, 1.41% VDD
Power, workload, TT            19.1 mW                   159.9 mW
Cell area                      4,252 um2                 7,590 um2
Wire length                    89,208 um                 395,185 um
Router violations, opens       0, 0                      0, 0
============================== ========================= ======================

The top's figures moved from runs/signoff.csv within the record check's 2%
(setup from +16.9 ps, cell area from 7,716 um2). A whole run of the top
with ``--record`` on the same layout wrote the file anew, with the same
figures as above (``SIGNOFF PASS txeq: 29 passed``, the record check not
applicable in a recording run).

Own checks
----------

From the same make run; each check also failed its planted fault there.

================================== ==========================================
Check                              Result
================================== ==========================================
Lane utilization                   62.0% (4,290.6 of 6,916.3 um2)
Lane SLVT share, hold buffers      3.1% of cells, 1.27% of cell area
Lane core_clk, SS                  insertion 166.9 ps, skew 6.0 ps
Lane dac_clk, SS                   insertion 163.2 ps, skew 0.8 ps
Channels between lanes             5.4 um
Top core_clk, SS                   registers 443.2 to 465.7 ps (mean 454.4),
                                   skew 22.6 ps; lanes within 30 ps of mean
Top core_clk, FF                   mean 276.9 ps, skew 23.6 ps
Top mon_clk, SS                    mean 310.2 ps, skew 3.3 ps
Memory offsets                     -57 to -94 ps at SS, -32 to -58 ps at FF,
                                   every served path met
Top hold cells                     6.34% of own area; after the tree 2.91%
                                   with the offsets, 4.40% without
Top SLVT share                     2.2% of cells
DAC paths, SS                      top share 74.5 to 75.1 ps, slack +32.5 ps
Flat timing, func                  setup +26.8 ps (SS), hold +8.3 ps (FF);
                                   boundary +33.8 and +32.5 ps
Flat timing, shift                 hold +8.3 ps (FF), boundary +10.5 ps
Four-state reset                   PASS on the RTL, on the RTL with the
                                   lane's synthesised netlist, and on both
                                   synthesised netlists: two status words
                                   and twelve DAC words a lane, none
                                   unknown. The R7 case (dac_clk2 late)
                                   shows dac_valid2 unknown on all 458
                                   samples in each, as it must.
Scan shift, placed netlists        lane 8 chains, top 40 chains, PASS
Floorplan                          every item passed
================================== ==========================================

The top's global route left 76 edges over the 25% of tracks held back
(68 in top-route-1), none over its real capacity, and the detailed route
finished with no violations.

Release bars
------------

Each level was then run once more on the same layout with ``--release``,
under which nothing may be open, as the last step before hand-off::

  SIGNOFF PASS txeq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The deck's windows and the random compare points were the same as above.
