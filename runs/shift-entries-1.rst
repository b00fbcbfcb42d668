Shift entries at 0 and the placed lane's equivalence
====================================================

Two checks were weaker than the documents said. The top's sign-off
configuration still gave ``lb_*``, ``dac_data*``, ``dac_valid*`` and
``scan_out[7]``, ``[15]``, ``[23]`` and ``[31]`` a shift-mode minimum of
0.2 ns, from the tester rules of release 1.0. Sign-off only asks that the
SDC's ``-min`` be at most the entry's first figure, so a 200 ps minimum
could have come back in the constraints without a bound moving. And CI's
equivalence step compared the lane's synthesized netlist with the RTL,
not the last netlist of CI's flow.

Sign-off configuration
----------------------

Commit 6202396 sets the ``lb_*``, ``dac_data*`` and ``dac_valid*`` shift
entries to ``[0.0, 4.0]`` and removes the four ``scan_out`` entries, which
the general ``scan_out*`` shift entry (``[0.0, 4.0]``) now covers. No
other configuration had such an entry. The shift constraints were not
changed.

On a new machine with an empty build folder, ``make -j3 signoff THREADS=4``
on commit 6202396 took 28 minutes and ended as release 1.5 did::

  check-released-defs: lane and top final DEFs are release 1.4's
  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txeq_ro_write: 31 passed; not applicable: antenna, rebuilt, faults

The patched top's final DEF is ``532afb9ec325``, as in release 1.5, and the
frozen comparison again found 0 cells added, removed, resized or moved and
32 nets rerouted. Every own check of ``make signoff`` passed and failed on
its planted fault, and the figures are release 1.5's to the digit: top
+31.0 ps setup and +9.8 ps hold, lane +19.6 and +6.9 ps, flat +27.7 and
+6.9 ps, power 136.77 and 130.93 mW. The shift-mode port items of the top's
sign-off, now judged against a minimum of 0::

  output_hold/shift/FF   0.062213 ns (at least 0), u_lane1/dac_data[7] to dac_data1[7]
  output_hold/shift/SS   0.13 ns (at least 0), u_lane3/dac_data[7] to dac_data3[7]
  hold/shift/FF          0.009842 ns (at least 0), u_adapt.u_acc_pipe.s0_data[59] to u_adapt.u_window.write_data[43]/SI

The path classes of the same build, timed flat, give in shift mode at FF:

========================= ========= ===============================================
Class                     Hold (ps) Worst path
========================= ========= ===============================================
Loopback input (``lb_*``) +37.9     ``lb_data[17]`` to ``u_adapt.u_lb_framer.in_data[17]``
DAC outputs               +20.3     ``u_lane1/u_dac_port.dac_data[7]`` to ``dac_data1[7]``
Scan outputs              +71.6     ``u_adapt.u_gradient...slot_data[10][19]`` to ``scan_out[32]``
========================= ========= ===============================================

Placed lane equivalence
-----------------------

``make equiv-txeq_lane`` now writes the lane's netlist from
``build/pnr/txeq_lane/place.odb``, the last lane stage that ``make ci``
builds, and compares it with the RTL, with ``scan_en`` at 0 and
``scan_out`` taken off both sides. That netlist holds 26,849 cells against
synthesis' 24,812: 5,373 scan flops, the stitched chains, the repair
buffers, the ties and the 784 spare cells. The 1,310 tap cells have no
pins and no model and are left out of the copy. On this build, commit
65d5756::

  Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
  planted: line 28796,  XNOR2x2_ASAP7_75t_R _27342_ (.A(_05352_),
  Verdict: NOT-EQUIVALENT (exit 1)

The proof compared all 26 output bits and took 10 to 33 seconds on four
threads, the planted copy 32 seconds. The step failed, as it must, when
the planted copy was replaced by the unchanged netlist by hand, since the
tool then ended with exit 0.

Not checked: the top's placed netlist, which CI also builds, is not proved
equal to its RTL, and no netlist is proved in shift mode (``scan_en`` at
1), which the scan shift runs of ``make signoff`` cover instead.

``.ci/run`` on a clean clone of commit ce15e09 with an empty HOME passed in
21 minutes, with the placed-netlist proof, its planted copy and all 33
mutant proofs as wanted.
