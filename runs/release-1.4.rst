Release 1.4
===========

Commit a4c66c7. A fresh clone of it, with an empty build folder, ran
``make -j3 signoff THREADS=4`` in 30 minutes, then ``make
views views-check THREADS=4``. The build synthesized both levels from the
RTL with release 1.3's ``FIFO_DROPS`` register, laid them out with their
spare cells and signed off both under sign-off's release bars::

  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEFs equal those of our own last build of the same flow and of
the clean build of commit eb3d8be (lane ``c2b4db2070d1``, top
``c9028edd4d08``). The record check passed on
both levels against ``runs/signoff.csv``. Every own check that ``make
signoff`` runs passed and failed on its planted fault: the floorplan
check, the top's pins against release 1.2's, the lane's layout, both ECO
stages, the top's back-end checks, clock insertion in both modes, the
spare check of both levels (twelve planted faults), the four-state runs,
scan shift through all 40 chains, flat timing, the path classes and the
power check of both copies. The metal-only trial passed sign-off's frozen
comparison, rule deck and LVS trace. ``make views`` wrote the hand-off
views of both levels and their spare lists, and ``make views-check`` read
the top's ports back from its models within its bounds::

  pass  sts_*        setup  SS         64.5     125.4     154.6     -90.1  sts_valid, sts_valid
  views met and at most 5 ps better than sign-off: yes

Two earlier clean builds did not become the release. The build of commit
3a8136e signed off both levels, but its top had let the pin placer move
198 of 295 pins, so the pins were fixed at release 1.2's places and the
tree's leaf size was set (run spares-1). The build of commit eb3d8be
stopped in the path classes' planted case: 1 pF on lane 2's
``wt_rdata[45]`` left its weight read at +91.8 ps, so the case passed. It
now hangs 1.5 pF, which gives -166.4 ps.

The RTL of record
-----------------

Release 1.3's patch was applied to ``rtl/`` unchanged (commit df89156),
and the result equals the patched copy that a clean build of release 1.3's
commit e29c571 made in its own build folder, as ``eco/fifo_drops/src/rtl``
there, which ``$RELEASE_1_3_BUILD`` stands for below::

  $ diff -r rtl $RELEASE_1_3_BUILD/eco/fifo_drops/src/rtl && echo "EMPTY DIFF"
  EMPTY DIFF

The lane's synthesis came out byte for byte as release 1.2's (24,812
cells). The top's came to 37,829 cells, as release 1.3's patched
synthesis did.

Release 1.3 against 1.4
-----------------------

Release 1.3's column is its patched top and release 1.2's lane, from run
release-1.3. Slacks in ps, setup at SS and hold at FF.

=================================== ====================== ======================
Figure                              Release 1.3            Release 1.4
=================================== ====================== ======================
Lane, sign-off                      +19.8 / +8.3           +19.6 / +6.9
Top, sign-off                       +6.2 / +7.2            +31.2 / +9.8
Both levels flat, func              +5.7 / +7.2            +27.7 / +6.9
Both levels flat, shift hold        +7.2                   +6.9
Weight read (worst lane, estimate)  +559.3                 +559.7
Accumulator add and bypass loop     +62.4                  +75.6
Accumulator bypass                  +67.4                  +130.0
Status queue writes                 +6.2                   +30.8
DAC outputs, shift hold (flat)      +13.8 (release 1.2)    +20.4
core_clk insertion, SS / FF         515.9 / 315.1          476.1 / 297.0
core_clk skew, SS / FF              49.3 / 28.0            36.8 / 30.7
scan_clk insertion, SS / FF         555.8 / 319.3 (1.2)    517.5 / 299.3
scan_clk skew, SS / FF              81.7 / 29.3 (1.2)      71.6 / 30.7
Memory offsets, SS                  -47.6 to -69.3         -49.5 to -78.0
Hold cells, lane                    1.27%                  1.25%
Hold cells, top                     6.90%                  6.65% (6,264 cells)
SLVT share, lane / top              3.1% / 2.3%            2.9% / 1.3%
Power, adapting copy (TT)           137.31 mW              136.76 mW
Power, follower (TT)                131.54 mW (16.7%       130.92 mW (17.1%
                                    below 157.92)          below)
Power, 80 copies                    10.529 W               10.479 W
Lane cell area (sign-off)           4,252.4 um2            4,320.4 um2 (84.3 of
                                                           it spares)
Top cell area (sign-off)            7,752.9 um2            8,060.2 um2 (177.2 of
                                                           it spares)
Lane utilization (function, taps)   62.0%                  61.8%, 63.0% with
                                                           spares
IR drop, lane / top                 0.47% / 1.04%          0.43% / 0.91%
=================================== ====================== ======================

Release 1.3's status queue row is the top's worst path, which was that
class. The aims of this release (top setup at least +20 ps, lane at least
+15 ps, ``scan_clk`` skew at most 81.7 ps and insertion at most 555.8 ps,
top hold cells at most 7%) all hold.

Spares
------

``make check-spares`` on the final DEFs::

  txeq_lane: 13 passed, 0 failed
    spares by kind for 49 groups: nand2 98, and2 49, aoi22 49, oai21 49, tiehi 49,
      tielo 49, nor2 98, or2 49, xor2 49, inv 98, buf 49, bufl 49, flop 49
    every function cell within 12.0 um of a complete group: worst 10.96 um
    tie fanout at most 15: tiehi 13 (49 cells), tielo 15 (49 cells)
    spare flops on clock nets: 49 on 48 nets
    spares 784 cells, 84.3 um2, 1.99% of the function's area
  txeq: 15 passed, 0 failed
    spares by kind for 103 groups: nand2 206, and2 103, aoi22 103, oai21 103,
      tiehi 103, tielo 103, nor2 206, or2 103, xor2 103, inv 206, buf 103,
      bufl 103, flop 103
    every function cell within 16.0 um of a complete group: worst 15.25 um
    spare flops' clock pins on their group's low tie: 103
    spares 1648 cells, 177.2 um2, 2.25% of the function's area

The power groups put the top's 1,648 spares at 0.002 mW of leakage, and
each lane's 784 at 0.069 mW, almost all of it the 49 spare flops' clock
pins, so 0.28 mW over the four lanes. The spare lists that ``make views``
wrote hold 785 rows for the lane and 4,784 for the top with its lanes.

Not checked
-----------

- The spares' use was tried once, on the lane, with an inverter. No fix
  with a spare flop, at the top or across a partition pin was tried.
- Sign-off's rule deck ran on 36 of the lane's 72 windows and 106 of the
  top's 527, and 574 of the lane's 15,986 and 377 of the top's 30,184
  compare points of the RTL comparison rest on random cycles.
- 37 mutants survive across the ten draws, most of them argued rather than
  proved (``tests/mutants/README.rst``).
- The power figures rest on the memories' typical-only models.
