Release 1.2, candidate build
============================

Commit 0c6c1d8 gates the clocks that a follower copy does not need, on the
frozen design of release 1.1, with the top rebuilt from synthesis. A fresh
clone of it, with an empty build folder, ran ``make -j3 signoff THREADS=4``
in about 60 minutes. ``SIGNOFF PASS txeq_lane`` (28 passed), with the lane's
final DEF equal to release 1.1's (``f1baa8c0d4ec``). The top ended in
``SIGNOFF FAIL`` with 29 checks passed and one failed::

  FAIL  record       15 of 16 items passed, 0 s
          fail power_mw: 137.09, recorded as 159.94 (within 3.2)

The record check compares a run's figures with ``runs/signoff.csv``, which
held release 1.1's. The power fell by design, so the figures of this build
were recorded with ``signoff run signoff/txeq.toml --record --only
placement,routing,slack,power`` and committed, and the release needs a
clean run of that commit. The own checks that make signoff runs passed
(floorplan, lane layout, ECO, back-end checks with their planted faults,
clock insertion, four-state runs with the ten gate enables known, scan
shift through all 40 chains), and so did the power check of both copies
(``make check-power``, run in the same build after the sign-off). Flat
timing missed hold in shift mode at FF::

  FAIL  shift FF hold overall slack -4.3 ps
  FAIL  shift FF hold boundary slack -4.3 ps

Cause and fixes
---------------

Run power-1 measured release 1.1 at TT with sign-off's own power check:
159.94 mW on the workload and 157.92 mW on the new follower run. The
memories' twelve clock pins took 35.5 mW whether accessed or not. The plan's
clock gating section, reviewed twice (design review G1 to G15), gates the
memory clocks by each macro's own enable and the window engine and the
weight write-back by their start, state and valid bits; the capture, the
gradient and the pipe keep free clocks after run gating-1. Three faults of
the first layouts were fixed before this build:

- The shift ECO chased the DAC ports' hold, which its own timing read
  20 ps worse than sign-off, and its 6,246 hold cells cost 33 ps of
  functional setup (sign-off -3.5 ps). It now leaves the DAC ports to
  sign-off and flat timing.
- Flat timing read the DAC outputs in shift mode at -9.0 ps at FF, because
  the DAC trees' scan chains, all cells, landed up to 13 ps early at FF.
  Each DAC chain now grows until it is no earlier than its need at FF (16,
  14, 12 and 9 buffers), 38 to 53 ps late at SS.
- That moved lane 0's DAC-domain chain head 10 ps later at FF, and flat
  timing then read ``scan_in[7]`` into it at -4.3 ps and ``scan_in[5]``
  into a core chain head at -2.7 ps. The extra 20 ps of hold margin that
  the shift repair now gives the scan inputs did not act: the top reads
  these paths through the lane's view and finds them met, so the miss
  stands in ``signoff/pending``.

Figures
-------

=============================== ======================== ========================
Figure                          Release 1.1              Candidate 0c6c1d8
=============================== ======================== ========================
Power, adapting copy (TT)       159.94 mW                137.09 mW
Power, follower copy (TT)       157.92 mW (power-1)      131.35 mW (16.8% below)
Top setup, SS (sign-off)        +25.0 ps                 +25.2 ps
Top hold, FF (sign-off)         +11.1 ps                 +7.8 ps
Flat, func                      +24.9 / +8.3 ps          +23.8 / +7.8 ps
Flat, shift hold at FF          +4.9 ps                  -4.3 ps
core_clk insertion, skew (SS)   464.5 ps, 40.1 ps        507.9 ps, 39.6 ps
scan_clk insertion, skew (SS)   478.4 ps, 48.1 ps        556.3 ps, 80.7 ps
scan_clk insertion, skew (FF)   293.9 ps, 37.8 ps        319.7 ps, 29.8 ps
Memory offsets (SS)             -57.0 to -93.9 ps        -50.6 to -68.9 ps
Hold cells, top                 6.18%                    6.76%
SLVT, top                       2.1%                     1.6%
Static IR drop, top             1.47%                    1.02%
Top's own cells (synthesis)     38,233                   37,855
=============================== ======================== ========================

In the same build, ``make views views-check THREADS=4`` ended with status 0
in 7.6 minutes, and ``make pictures`` drew the top's pictures again. Not
done: the skew schedule, hold-cell table and path classes were not
regenerated from this build, and no clean build of the recording commit
was run.
