Flat timing across the lanes, first run
=======================================

The top's sign-off times each lane by its Liberty view, so the paths inside
a lane and the true clock arrival at its registers stay hidden there. This
run links the routed top netlist with the routed lane netlist at all four
instances, reads the top's SPEF and the lane's SPEF once for each of
``u_lane0`` to ``u_lane3``, and times the whole chip in each mode with the
top's own constraints. Setup is taken at SS and hold at FF, one corner a
session, with the memories' typical views derated by 10% as the
constraints do. ``make flat-timing`` runs it, and each session takes about
ten seconds in the layout tool.

The inputs were the final netlists and parasitics of the two whole
sign-off runs, the top's copied before its latest run had finished (its
``final.v`` and SPEF were already written and did not change afterwards).
Their SHA-256 sums are in ``build/flat-timing/inputs.sha256``.

Results
-------

A boundary path starts, ends or passes at a pin of a ``u_lane*`` instance.
Ports are included, so a lane register driving a DAC port through the
top's port buffer counts as a boundary path. The last column leaves out
every path that starts or ends at a top port.

===== ====== ============= ============= =============================
Mode  Corner Overall       Boundary      Boundary, no port paths
===== ====== ============= ============= =============================
func  SS     setup +27.6   setup +34.1   setup +325.4
func  FF     hold +8.3     hold +37.5    hold +37.5
shift SS     setup +5321.2 setup +5321.2 setup +9416.4
shift FF     hold -126.9   hold -126.9   hold +37.5
===== ====== ============= ============= =============================

Slacks are in ps. Every loaded net was annotated at both levels. The 227
drivers that the timer lists as unannotated all drive nets without a load
(spare adder outputs such as ``_41106_/SN``), which no SPEF carries.

The worst paths across the boundary:

========================= =================================================
Check                     Path
========================= =================================================
func SS setup, +34.1      ``u_lane3/u_dac_port.dac_valid`` to ``dac_valid3``
func FF hold, +37.5       ``u_smp_rx.frm_data[7]`` to
                          ``u_lane0/u_frame_builder.beat_data[7]``
func SS setup, no ports   ``u_lane0/u_bin_eq.page_active`` to
                          ``u_status.queue_data[0][5]``, +325.4
shift FF hold, -126.9     ``u_lane0/u_dac_port.dac_data[13]`` to
                          ``dac_data0[13]``
shift FF hold, -12.7      ``scan_in[5]`` to
                          ``u_lane0/u_frame_builder.beat_data[8]/SI``
========================= =================================================

The weight reads, which the boundary budget of about 790 ps was set for,
have room to spare at SS. The worst ``wt_raddr`` path to its memory meets
with +538.9 ps, and the worst ``wt_rdata`` path into a lane with +616.8 ps.
Inside the lanes, flat timing agrees with the lane's own sign-off (hold
+8.3 ps on an SI path, setup +27.6 ps at ``u_bin_eq.p_vi_a4[17]``).

Hold in shift mode
------------------

Shift mode misses hold at FF on 74 endpoints. 69 are output ports: all 64
``dac_data`` bits, the four ``dac_valid`` and ``scan_out[7]``. The DAC
outputs are launched from the lanes' DAC port registers, which sit on the
short DAC trees (139 ps at FF), while the shift constraints time every
output with a ``-min`` of 0 against the mean ``scan_clk`` arrival. Flat,
that mean includes the lanes' registers and its reference pin is a
``u_lane1`` register at 311.7 ps::

  138.7  u_lane0/u_dac_port.dac_data[13]$_DFFE_PP_/CLK
  193.2  dac_data0[13] (out)
  320.1  data required time
  -126.9 slack (VIOLATED)

The top's own sign-off, which now reads the lanes' views, misses the same
check by less (-79.1 ps at ``dac_data0[13]`` at FF, -101.2 ps at SS),
because its reference is one of the top's registers at 262 ps. The two
runs therefore agree on the fault and differ by the reference.

The other five endpoints are the heads of lane 0's chains, fed from
``scan_in[2]`` to ``scan_in[6]``, which miss by 7.0 to 12.7 ps. The input
arrives at 328.1 ps behind two buffers, while the chain head in ``u_lane0``
is clocked at 323.9 ps plus 6.9 ps of hold time. The top's sign-off does
not see these misses, since the lane's view ends at its ``scan_in`` pins.

Neither is fixed here. The DAC outputs are not sampled while the chains
shift, so a hold exception on them in the shift constraints, with that
reason, is the likely fix. Padding them would need about 130 ps of delay
at FF, far more than the +34 ps of setup slack that the DAC paths keep at
SS. The
chain heads need about 15 ps more delay on the top's side of
``scan_in[2]`` to ``scan_in[6]``. Both are listed in ``signoff/pending``.

Broken copies
-------------

The target first runs two broken copies at func SS, and each must fail.
One hangs 0.3 pF on the ``wt_raddr[0]`` port net in lane 2's SPEF, which
turns the weight read from ``u_lane2/u_bin_eq.wt_raddr[0]`` to
``u_weight_ram2.u_macro`` into the worst path. The other leaves lane 2's
SPEF out::

  FAIL  func SS setup boundary slack -454.5 ps
  FAIL  29548 loaded drivers unannotated and 115 partly annotated

Not checked
-----------

Hold at SS and setup at FF were not timed flat, nor the TT corner. The
top's sign-off misses shift-mode hold at SS too (-101.2 ps).
Port budgets in a flat run count from a mean that the lanes' registers
move, so port slacks here are not the figures sign-off judges. The flat
run reads the same SPEF for every lane instance, which holds because the
four lanes are one hardened layout.

Shift-mode outputs from the DAC trees
-------------------------------------

The DAC ports and the lanes' DAC-clock chain outputs (``scan_out[7]``,
``[15]``, ``[23]``, ``[31]``) leave from the lanes' DAC trees, which
``scan_clk`` reaches up to about 130 ps before the core tree's mean. The
tester strobes them late in its 10 ns shift cycle, so the shift
constraints now let them change up to 200 ps before that mean (a minimum
output delay of 200 ps, and 0.2 ns as the first figure of their entries in
the sign-off configuration). Timing them from the ``scan_clk`` pin would
have served as well, but sign-off's lock check refuses an ``against`` key in
a file that is not locked. The same flat run on the same layout then gives:

============================== ============ ============
Shift mode, FF hold            Before       After
============================== ============ ============
Overall                        -126.9 ps    -12.7 ps
DAC ports and chain 7 outputs  -126.9 ps    met
``scan_in[2]`` to ``[6]``      -12.7 ps     -12.7 ps
============================== ============ ============

The lane 0 chain heads still miss. They need delay on the top's side of
those ports, which the next layout of the top must add.

Rebuilt top
-----------

The top was then rebuilt from its clock tree with the denser power grid and
the loopback inputs' 200 ps minimum in shift mode (runs/top-ir-1.rst). Its
shift-mode repair now also covers lane 0's chain heads, and the same flat
run on the new layout passes everywhere:

================ ========== ============ =============
Mode and corner  Overall    Boundary     Check
================ ========== ============ =============
func, SS setup   +16.5 ps   +16.5 ps     pass
func, FF hold    +8.3 ps    +32.5 ps     pass
shift, SS setup  +5157 ps   +5222 ps     pass
shift, FF hold   +7.5 ps    +7.5 ps      pass
================ ========== ============ =============

Every loaded net was annotated in all four sessions.

