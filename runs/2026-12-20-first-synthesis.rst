First synthesis of both levels
==============================

Both levels were synthesized at full size (``FFT_POINTS`` = 32) from the RTL
as of commit 4e46519, at the slow corner (SS, 0.63 V, 100 C) with the LVT, RVT
and SLVT libraries, against the functional constraints at 909 ps. The lane is
flat. The top keeps its four lanes as black boxes and holds the seven
memories. The commands are ``make synth`` and ``make equiv-txeq_lane``, and
the results are in ``build/synth/LEVEL/`` (``tools/README.rst`` names the
files).

Counts against the plan
-----------------------

============================ ============== ============== ==================
Figure                       ``txeq_lane``  ``txeq`` own   Plan
============================ ============== ============== ==================
Standard cells               24,734         39,148         26,000 and 17,000
Cells without buffers        24,734         39,148
Flops                        5,319          9,753
Standard-cell area (um2)     3,624          5,847          3,380 and 2,210
Memories                     none           7 (1,981 um2)  7
SLVT share of cells          12.8%          9.3%           at most 25%
============================ ============== ============== ==================

The netlists hold no buffers, since synthesis leaves buffering to the
layout, so both cell columns are equal. The plan's areas assume 0.13 um2 a
cell; the lane came to 0.147.

The lane is 5% under its plan. The top is far off: 39,148 cells, 2.3 times the
plan's 17,000 and 15% over the specification's ceiling of 34,000 cells. We
synthesized its units one at a time to find where the cells are:

========================================== ========= =======
Unit (alone, 909 ps)                       Cells     Flops
========================================== ========= =======
``txeq_adapt``                             26,934    6,681
  of which ``txeq_gradient``               16,912    3,588
  of which its ``txeq_fwd_transform``      7,325     1,641
  of which ``txeq_window``                 5,850     1,372
``txeq_status``                            6,087     1,562
``txeq_wt_writer``                         4,381     985
``txeq_pkt_dec``, ``txeq_smp_rx``,         1,481     521
``txeq_regs``
========================================== ========= =======

The adaptation alone is 1.6 times the top's whole plan. The LMS gradient
outside its transform (about 9,600 cells) and the window engine were
planned as small sequenced units, and the status queue and weight writer
hold their words in 1,562 and 985 flops. Nothing was padded or cut here.
Whether the plan, the limit or these units move is for the RTL and the plan
to settle.

An earlier lane netlist (29,620 cells, 6,395 flops, 4,373 um2) came from the
RTL before the transforms' delay stages were rewritten. Only the one above
counts.

Worst paths
-----------

Synthesis gives two figures. Its estimate of the layout counts the buffers
and wires that layout will add. Its timing report uses ideal clocks and
wires by fan-out, with every net still unbuffered, so wide nets look slower
there than they will be.

=========== ================================ ====================================
Level       Estimate of the layout           Timing report (TNS)
=========== ================================ ====================================
txeq_lane   +2 ps                            -72.7 ps (-3,538 ps)
txeq        -16 ps, on a guessed lane path   -52.9 ps (-1,230 ps)
=========== ================================ ====================================

The lane's latest paths are all single multiply stages, as planned::

  u_bin_eq.m_a1[0] -> u_bin_eq.p_wr_a1[24]                      slack 2.015 (estimate)
  u_inv_transform.g_stage[3]...u_twiddle.mult_re[0] -> prod_rr[27]  slack 2.179 (estimate)
  u_inv_transform.u_merge.u_rotate.mult_im[11] -> prod_ii[27]   slack -72.69 (report)

The first is the equalizer's direct-weight product (``p_wr_a1 <= m_wr *
m_a1`` in ``txeq_bin_eq``). In the report the rotation multiplier of the
inverse real split leads, because ``mult_im[11]`` drives 42 pins unbuffered
(155 ps of clock to output). No path is far from 909 ps, but the lane's
multipliers have no margin left for layout.

The top's worst estimate runs from ``u_lane1/dac_data[0]`` to ``dac_data1[0]``.
Without the lane's Liberty, synthesis takes a black box's outputs at 40% of
the period (364 ps), which leaves 16 ps too little for the port buffer
against 500 ps of output delay. This goes away once the top is synthesized
against the lane's view from layout. The top's own latest paths are::

  u_adapt.u_gradient.u_transform.u_split.u_rotate.data_re[0] -> prod_rr[24]   slack -11.890 (estimate)
  u_adapt.u_gradient.factor_e_im[0] -> u_adapt.u_gradient.product_d[26]     slack -7.158 (estimate)
  u_adapt.u_window.mul_b[13] -> u_adapt.u_window.partial[1][28]             slack -52.92 (report)

These are the shared transform's real-split rotation, the gradient's error
product and the window engine's partial product (``partial[c] <= chunk *
mul_b``, with ``mul_b[13]`` on 35 pins). They miss by 1 to 6% of the period.

Equivalence
-----------

The equivalence check proves the lane's netlist equal to its RTL, with
``scan_out`` taken off both sides and ``scan_en`` held at 0. An x of the RTL
is either held to one value that the netlist must match for every choice
(strict), or taken as whatever value serves:

========================================== ========================= ==========
Job                                        Verdict                   Time
========================================== ========================= ==========
29,620-cell netlist, strict                equal (exit 0)            11 s
Same, one XNOR2 changed to XOR2            not equal (exit 1)        2 min
24,734-cell netlist, strict                no answer (exit 2)        8 min
Same, x as any value                       equal (exit 0)            13 s
========================================== ========================= ==========

The current RTL reads past the end of an array, so the reference holds an x
there. In ``txeq_reorder`` the tables ``write_slot`` and ``read_slot`` have 12
rows (lines 49 and 89) and are indexed by a 4-bit phase. The phase never
reaches 12 from reset, but the check starts from any state. The job now
takes an x as any value only when the reference has one, so this pass says
less than the first. The same kind of read stands in ``txeq_status``
(``fifo_word``, 22 rows, line 237) and ``txeq_window`` (``taps``, 9 rows,
line 213) at the top.

Checks of the constraints
-------------------------

Each SDC was read by OpenSTA on the synthesized netlists, the top flat with
the four lane netlists, in both modes. The clocks reach every register
through the clock muxes, and the shift exceptions match 30 pins in the lane
and 49 at the top (120 more in the flat top). The paths between clocks that
we reported fall in the path-delay group with their bound. ``check_setup``
lists only the reset and scan inputs and the reset synchronizers' first
stages, which a ``set_max_delay`` bounds. Hold at ideal clocks misses by
17 ps at the input registers behind ports with a minimum delay of 0, which
hold repair covers.

Not run
-------

- ``signoff run --early`` on either level, since ``signoff/`` has no
  configuration for them yet.
- An equivalence check of the top.
- The constraints after clock tree synthesis, where ``at_mean_arrival``
  names a reference register.
- The top against a view of the lane, which does not exist yet.
