Path classes, first run
=======================

This run gave the figures of the document Slack by path class. Both levels
were first run through the sign-off command's slack check alone, which also
writes the final netlist and the extracted parasitics that the classes are
timed from::

  signoff run signoff/txeq_lane.toml --only slack --out build/so/txeq_lane
  signoff run signoff/txeq.toml --only slack --out build/so/txeq

The lane's run took 3 minutes and the top's 6 minutes, after 5 minutes of
waiting for the lock. Both folders were
then moved to ``build/signoff/txeq_lane`` and ``build/signoff/txeq``, where
``make path-classes`` reads by default. The layout was that of release-1,
and the slack check gave the same figures::

  PASS  slack        30 of 30 items passed, 183 s
  figures: period_ns=0.909 setup_slack_ns=0.019787 hold_slack_ns=0.008291
  PASS  slack        36 of 36 items passed, 344 s
  figures: period_ns=0.909 setup_slack_ns=0.030286 hold_slack_ns=0.010869

``make path-classes CLASSES_RUN=path-classes-1`` then took 75 s: about 20 s
for the two broken copies, then eight sessions in the layout tool of about
12 s each for the top and 3 s for the lane. Every loaded net was annotated in
all eight, every class had a path in each mode and check that it names, and
none had negative slack. The SHA-256 sums of the inputs are in the
document. The SPEF files of the three corners are the same file at each
level, since the kit has one set of extraction rules.

Results
-------

The worst slack of each level, in ps, with the class that holds it:

=========== ===== ========================= ========================= =========================
Level       Mode  Setup, SS                 Hold, SS                  Hold, FF
=========== ===== ========================= ========================= =========================
txeq, flat  func  +26.8 shared transform    +30.2 lane scan chains    +8.3 lane scan chains
                  multipliers
txeq, flat  shift +5148.7 scan outputs      +30.2 lane scan chains    +8.3 lane scan chains
txeq_lane   func  +19.8 DAC outputs         +30.2 scan chains         +8.3 scan chains
txeq_lane   shift +5712.1 north outputs     +30.2 scan chains         +8.3 scan chains
=========== ===== ========================= ========================= =========================

The lane's figures equal those of its sign-off run, and the flat top's
equal those of flat timing in release-1 (+26.8 ps setup, +8.3 ps hold).
The two one-cycle paths of the specification, in functional mode at SS:

======================================= ========== =================================================
Class                                   Setup, SS  Worst path
======================================= ========== =================================================
Weight read, lane 1 (worst of four)     +569.9     ``u_weight_ram1.u_macro/rdata_out[35]`` to
                                                   ``u_lane1/u_bin_eq.m_wr[1]$_DFF_P_/D``, estimate
Accumulator add and bypass loop         +78.2      ``u_adapt.u_acc_pipe.s1_clear$_DFF_P_/QN`` to
                                                   ``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``
Accumulator bypass alone                +86.4      ``u_adapt.u_acc_pipe.s2_sum[3]$_DFF_P_/QN`` to
                                                   ``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``
Accumulator memory read into the adder  +75.0      ``u_adapt.u_accum_ram.u_macro/rdata_out[0]`` to
                                                   ``u_adapt.u_acc_pipe.s2_sum[19]$_DFF_P_/D``, estimate
======================================= ========== =================================================

The only classes within 10 ps of zero hold the lane's chain hop from
``u_inv_transform.word_re[2]`` to the SI pin of ``u_bin_eq.q_im[11]``, at
+8.3 ps in hold at FF in both modes, alone and flat. The lane's back-end
document explains it (Lane layout after placement, Closure by path class).

Broken copies
-------------

The target first runs two broken copies, and each must fail. A copy of the
script with ``u_fwd_transform`` renamed ``u_forward`` fails at the lane::

  FAIL  forward_multipliers: no pins match u_forward.*u_twiddle.*/D
  FAIL  forward_feedback: no pins match u_forward.g_stage[3].u_stage.u_butterfly.line_re*/D

A lane SPEF with 1 pF more on the ``wt_rdata[45]`` net, read under
``u_lane2`` alone, fails the flat top in that lane's weight read only::

  FAIL  weight_read_2 func SS setup slack -281.1 ps

The first try hung 0.3 pF on the net, as flat timing's own broken copy does
on ``wt_raddr[0]``. That took lane 2's weight read from +614.2 to +354.6 ps,
which still passes, so the copy now hangs 1 pF.

Not checked
-----------

Setup at FF and the TT corner were not timed. Figures on paths that start
or end at a memory are estimates, since the memories' typical views stand
at every corner. Port budgets in the flat view count from the mean clock
arrival of all registers, the lanes' included, so the top's port figures
are not those that sign-off judges. The input folders came from slack-only
runs of the sign-off command, not from whole runs.
