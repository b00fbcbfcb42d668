Release 1.1
===========

Release 1.1 is commit 3aacb2c. It balances ``scan_clk`` in shift mode,
which release 1.0 left at 640.4 ps of insertion and 354.4 ps of skew at SS,
against the specification's 600 ps and 100 ps that name no mode. The RTL
did not change. A fresh clone of the commit, with an empty build folder,
ran::

  make -j3 signoff THREADS=4        20:19 to 21:06, 47.7 minutes
  make views views-check THREADS=4  21:06 to 21:14, 7.2 minutes

``build/checkout.txt`` held the commit and no changed file. Both make calls
ended with status 0: ``SIGNOFF PASS txeq_lane`` (28 passed) and
``SIGNOFF PASS txeq`` (30 passed) under the release bars with the outline
goals, every own check passing and failing on its planted fault, flat
timing and the path classes. The record check passed at both levels. The
lane's placed and final DEFs keep release 1.0's checksums (``64b5a8314398``,
``f1baa8c0d4ec``), and so does the top's placed DEF (``42a9be1e2a5b``). The
top's final DEF (``aac32c97061e``), GDS and SPEF equal those of the
candidate run described below. The top's figures that moved were then
recorded in ``runs/signoff.csv`` with ``signoff run signoff/txeq.toml
--record --only placement,routing,slack,power``.

Cause
-----

The clock check now judges insertion and skew in both modes
(``make clocks-txeq``, a session a mode), and on the release-1.0 layout it
failed in shift mode::

  shift scan_clk  slow  insertion 640.4 ps, skew 354.4 ps from 286.0 to 640.4 over both levels' registers
  FAIL  scan_clk at slow in shift mode: insertion 640.4 ps over 600.0
  FAIL  scan_clk at fast in shift mode: skew 179.5 ps over 100.0

Walking ``scan_clk`` from its port on that layout showed why. The port and
its buffer sit at the south-west corner beside ``core_clk``, and the net ran
east along the south strip through three ``BUFx2`` that repair had added
(at x = 56, 108 and 189 um), with the six clock muxes tapped along it. Its
late arrival at the muxes' inputs at SS was 21.0 ps at the core mux, 82.5,
170.9 and 293.8 ps at the DAC muxes of lanes 0 to 2, 303.6 ps at the
``mon_clk`` mux (placed at x = 224 um, 77 um from its own port) and 312.9 ps
at lane 3's. Behind the muxes the trees differ too: about 375 ps from the
core mux to its registers, 220 ps for ``mon_clk`` and 155 ps for a DAC tree.
So lane 0's DAC registers came first and the loopback registers last.

Fix
---

A session of its own in the tree stage, with the shift constraints loaded,
now builds the scan clock's distribution (the plan's clocking part, and
"Top layout after placement"). From ``cts.scan.log``::

  cts: 3 buffers taken off scan_clk's net
  cts: _40193_ tree 374.5 ps at SS and 238.2 ps at FF after the mux
  cts: _40546_ tree 153.7 ps at SS and 89.6 ps at FF after the mux
  cts: _64676_ tree 218.9 ps at SS and 136.7 ps at FF after the mux
  cts: _40193_ keeps scan_clk from the port's buffer
  cts: _40546_ on 12 buffers, 327.5 ps for 313.5 at SS, 189.2 ps for 197.6 at FF
  cts: _40475_ on 10 buffers, 322.1 ps for 313.5 at SS, 189.6 ps for 197.7 at FF
  cts: _40617_ on 8 buffers, 312.5 ps for 313.5 at SS, 188.3 ps for 197.7 at FF
  cts: _64676_ on 2 buffers, 251.8 ps for 248.3 at SS, 150.1 ps for 150.6 at FF
  cts: _40688_ on 6 buffers, 321.7 ps for 313.5 at SS, 196.9 ps for 197.7 at FF

Five ``BUFx12f`` trunk buffers and 38 ``BUFx2`` branch buffers were added.
The clock check on the tree stage's database and on the global routes',
both with wires estimated from placement, gave the same: insertion 491.8 ps
and skew 49.3 ps at SS, 45.0 ps at FF. Routed and extracted, the figures
are those of the table below.
Up to the tree's functional repair the database is byte for byte release
1.0's (``tree.odb``), so the functional trees did not change. The branches
were set on estimated wires. The routed core tree came out about 20 ps
faster than estimated, while the branches, all cells, kept their delay, so
the DAC trees end 11 to 28 ps after the top's register mean at SS.

The shift constraints lost their two tester assumptions (``lb_*`` held
200 ps past the core tree's mean, DAC-tree outputs strobed 200 ps early).
Before shift repair, on estimated wires, a hold check at 0 left the
loopback inputs +7.3 ps at FF. Shift repair, working to its 10 ps margin,
then put 81 delay cells on them (26 after the tree, 55 on the global
routes), and they end at +45.1 ps. The DAC-tree outputs got no cell.

Two candidates failed before this one. On c9bcc74 sign-off's parasitics
check found the five trunk nets without parasitics, because each net had
the name of the buffer driving it (fixed in 7b0a366). A whole run of
7b0a366 passed sign-off at both levels, and the own checks stopped on the
new planted case, whose script could not buffer the branch's dont_touch
net (fixed in 3aacb2c, a test-case change only). That run's layout is the
one of this release, and the generated documents were written from it.

Before and after
----------------

=============================================== ==================== ====================
Figure                                          release-1.0          release-1.1
=============================================== ==================== ====================
``scan_clk`` insertion, SS / FF                 640.4 / 341.9 ps     478.4 / 293.9 ps
``scan_clk`` skew over both levels, SS / FF     354.4 / 179.5 ps     48.1 / 37.8 ps
``scan_clk`` port skew (sign-off, SS)           141.0 ps             10.9 ps
``core_clk`` insertion, SS / FF                 465.7 / 292.1 ps     464.5 / 291.9 ps
``core_clk`` skew over both levels, SS / FF     43.5 / 38.3 ps       40.1 / 37.8 ps
``mon_clk`` insertion and skew, SS              311.6 / 3.3 ps       309.4 / 3.2 ps
``dac_clkN`` insertion, SS                      211.8 to 212.3 ps    212.1 to 213.1 ps
Memory offsets, functional, SS                  -94.7 to -56.9 ps    -94.6 to -57.0 ps
Memory offsets, shift, SS                       -106.9 to -69.2 ps   -94.1 to -56.5 ps
Lane setup / hold (sign-off)                    +19.8 / +8.3 ps      +19.8 / +8.3 ps
Top setup / hold (sign-off)                     +30.3 / +10.9 ps     +25.0 / +11.1 ps
Flat, functional setup / hold                   +26.8 / +8.3 ps      +24.9 / +8.3 ps
Flat, shift hold                                +8.3 ps              +4.9 ps
Top hold cells, share of own area               5,885, 6.34%         5,733, 6.18%
Of them from shift repair (tree, global route)  403 (10, 393)        287 (42, 245)
Top cell area, power, IR drop                   7,589.6 um2,         7,581.1 um2,
                                                159.9 mW, 1.47%      159.9 mW, 1.47%
=============================================== ==================== ====================

Insertion and skew are from ``make clocks-txeq`` on the final layout with
its extracted wires. Skew spans the late arrivals at the top's registers
and at the lanes' registers (the pin's arrival plus the view's min and max
clock tree paths), so a lane's span is about 10 ps wider than its
registers' late arrivals. The lane's own figures did not change
(167 ps insertion, 6.0 ps skew at SS). The flat shift hold of +4.9 ps is at
``dac_data2[13]``: the DAC outputs are now held at 0 against the mean of
every register, the lanes' included, where the top's own sign-off gives
them at least 11.1 ps. The accumulator loop lost 16.8 ps (+61.4 ps), because
repair on the global routes chose other cells for it after the scan clock's
stage.

Own checks
----------

============================== =================================================
Check                          Result
============================== =================================================
Lane layout                    utilization 62.0%, SLVT 3.1%, hold cells 1.27%,
                               ``core_clk`` insertion 166.9 ps and skew 6.0 ps
                               at SS
Top clocks, functional         insertion and skew within the targets, the top's
                               registers within 60 ps, lanes within 30 ps of
                               the mean
Top clocks, shift              insertion 478.4 ps, skew 48.1 ps at SS; the
                               planted late branch failed at 772.7 ps
Skew schedule                  7 offsets, 57 to 94 ps early at SS, each with
                               its reason
Hold cells, top                6.18% routed, 2.91% after the tree's repair,
                               4.40% there without the offsets
DAC paths                      75.7 ps of the top's 89 ps share, +31.7 ps
Top SLVT share                 2.1%
Flat timing                    func setup +24.9 ps at SS, hold +8.3 ps at FF;
                               shift hold +4.9 ps at FF
Path classes                   every class met in both modes
Views                          26 files listed, ports read back from the
                               models within 5 ps of sign-off on inputs and
                               DAC outputs and never more than 0.4 ps better,
                               ``sts_*`` 87.3 ps pessimistic at SS
============================== =================================================

The ECO stage found nothing to mend at either level. Skew schedule,
hold-cell table, slack by path class and the layout pictures were written
again from this layout (``RUN=release-1.1``).

After the release, one procedure took over the three walks through
buffers and inverters of the scan clock's stage and the clock reports. A
rebuild from the tree stage gave the top's final DEF byte for byte
(``aac32c97061e``), and ``make check-backend-txeq clock-insertion-txeq``
passed with its planted faults.

Sign-off's notes bound what it covered, as in release 1.0: its deck ran on
36 of the lane's 72 windows and 106 of the top's 527, and neither
equivalence check is a full proof (572 of the lane's 15,986 compare points
and 380 of the top's 30,074 rest on 20,000 random cycles).

Not run: a capture cycle in either mode, and the scan clock at TT (sign-off
timed TT, and its port skew there was 7.9 ps).
