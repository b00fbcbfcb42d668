Release 1.0
===========

Release 1.0 is commit f3dad00. A fresh clone of it, with an empty build
folder, ran::

  make -j3 signoff THREADS=4        15:44 to 16:29, 44.7 minutes
  make views views-check THREADS=4  16:29 to 16:36, 6.7 minutes

``make signoff`` wrote ``build/checkout.txt`` with the commit and no changed
file. It synthesized both levels and took each through placement, scan,
clock trees, routing, the ECO stage, fill and GDS, ran the sign-off command
with its release bars on ``txeq_lane`` and then ``txeq``, the project's own
checks with their planted faults, flat timing and the path classes. Both
make calls ended with status 0. The documents generated from this build were
then written in the same clone (2.9 minutes) and committed after the
release commit::

  make skew-schedule-doc RUN=release-1.0
  make hold-share-doc RUN=release-1.0
  make path-classes CLASSES_RUN=release-1.0
  make views-drivers

The placed and final DEFs, the databases, the SPEF and the GDS of both
levels have the checksums of the two clean builds in repeat-1 (for example
``f1baa8c0d4ec`` and ``c681e08b0e61`` for the final DEFs), so this is the
layout of release-1.

Sign-off
--------

From the make log::

  PASS  goals        1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  ir           2 of 2 items passed, 1120 s
  PASS  drc          3 of 3 items passed, 1675 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing is pending, as the release bars require. The goals are the frozen
outlines (and, at the top, the frame rate): 7,108.0 um2 for the lane against
7,108.1, and 50,730.0 um2 for the top against 50,730.1.

============================== ========================= ======================
Figure                         ``txeq_lane``             ``txeq``
============================== ========================= ======================
Setup, SS                      +19.8 ps                  +30.3 ps
Hold, FF                       +8.3 ps                   +10.9 ps
Static drop, worst rail        0.47%                     1.47%
Power                          19.1 mW                   159.9 mW
Cells                          24,812 from synthesis     38,233 from synthesis
Utilization                    62.0%                     76.0% of the core
Router violations, DRC         0, 0                      0, 0
============================== ========================= ======================

Own checks
----------

Every own check passed, and each failed on its planted fault:

============================== =================================================
Check                          Result
============================== =================================================
Lane layout                    utilization 62.0%, SLVT 3.1%, hold cells 1.27%,
                               ``core_clk`` insertion 166.9 ps and skew 6.0 ps
                               at SS
ECO stage, planted lane case   -269.0 ps setup and -2.2 ps hold mended to
                               +9.5 and +11.7 ps in two rounds
Top clocks                     skew at most 60 ps, lanes within 30 ps of the
                               top's mean
Skew schedule                  7 offsets, 57 to 94 ps early at SS, each with
                               its reason
Hold cells, top                6.34% routed, 2.91% after the tree's repair,
                               4.40% there without the offsets
DAC paths                      75.1 ps of the top's 89 ps share, +32.5 ps
Top SLVT share                 2.2%
Clock insertion                both modes at SS and FF
Floorplan and scan targets     18 of 18 in the lane, 27 of 27 at the top
Four-state reset               both netlists, with and without a late
                               ``dac_clk2``
Scan shift                     8 chains in the lane, 40 at the top
Flat timing                    func setup +26.8 ps at SS, hold +8.3 ps at FF;
                               shift hold +8.3 ps at FF
Path classes                   every class met in both modes, the same
                               figures as path-classes-1
============================== =================================================

The hand-off views were written and listed (``build/views/MANIFEST.txt``,
26 files), and ``make views-check`` read the top's ports back from its SS and
FF models within the figures of views-1.

Left unchecked
--------------

Sign-off's notes bound what it covered. Its deck ran on 36 of the lane's 72
windows and 106 of the top's 527. Neither equivalence check is a full proof,
since 572 of the lane's 15,986 compare points and 378 of the top's 30,074
rest on 20,000 random cycles, and both compare with the scan inputs at 0
only. The kit has one set of extraction rules, so the SS, TT and FF
parasitics are the same. Every figure on a path into or out of a memory is
an estimate, because the memories have typical views only. The four-state
reset run uses the synthesized netlists and the scan shift run the placed
ones. No capture cycle was timed.
