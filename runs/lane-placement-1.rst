Lane placement, first netlist
=============================

The first full lane netlist (24,734 cells, 5,319 flops, 3,624 um2) was taken
through floorplan, scan swap, global placement, stitching and placement at
the slow corner with ideal clocks.

========================== =========================
Figure                     Value
========================== =========================
Die                        59.778 x 118.530 um
Placed utilization         60.3%
Worst setup slack          +6.2 ps
Total negative slack       0
Global placement overflow  0.0998
Chains                     7 on core_clk (752 or 753 flops), 1 on dac_clk (50)
========================== =========================

The worst paths all lie in the transforms' butterflies and twiddle
multipliers, for example::

  Startpoint: u_inv_transform.g_stage[2].u_stage.g_multiply.g_eighth.u_twiddle.out_im[2]$_DFF_P_
  Endpoint: u_inv_transform.g_stage[2].u_stage.u_butterfly.line_im[0][17]$_DFF_P_
  6.2 slack (MET)

scan_en left unbuffered
-----------------------

On an earlier netlist of the lane (29,620 cells, 6,395 flops) repair left
``scan_en`` with every scan flop on one net, because the functional
constraints hold it at 0 and repair passes over constant nets. The placement
step now lifts that case while it repairs and reads the constraints again
afterwards. Both columns below are from that netlist. On the current one the
widest net of the tree has 23 pins as well.

============================== =========== ===========
``scan_en``                    Before      After
============================== =========== ===========
Buffers inserted by repair     340         631
Widest net of the enable tree  6,395 pins  23 pins
============================== =========== ===========

Flow rules in CI
----------------

The first ``make ci-layout`` failed with 10 unconstrained endpoints: the
first flop of each of the eight chains (``SI`` behind ``scan_in``) and the
first stage of both reset synchronizers (``D`` behind ``core_rst_n`` and
``dac_rst_n``). The timer's ``check_setup`` lists them because their ports
have no input delay, yet each is bounded by a ``set_max_delay``, and the
early sign-off run on the placed DEF passes them ("timed by set_max_delay
alone"). The rule now counts an endpoint only when no path with a bound
reaches it.

=================================== ======== =======
Unconstrained endpoints             Before   After
=================================== ======== =======
Functional constraints              10       0
Same without the ``scan_out`` bound --       8
=================================== ======== =======

No constraint matched nothing, no macro was illegal and no supply was
unconnected. The early sign-off run on ``place.def`` passed the taps and
the constraint checks and failed ``sdc`` only for port budgets that the
sign-off configuration does not yet list.

Not checked: hold, the clock tree and routing.
