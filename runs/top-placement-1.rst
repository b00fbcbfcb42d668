Top placement, first netlist
============================

The first full top netlist (39,159 cells, 9,753 flops) was placed around
the four lanes' placed abstract (59.778 x 118.530 um each) and the seven
memories, at the slow corner with ideal clocks. Paths inside the lanes are
left out: the lanes are timed by the Liberty view written from their
placement, so every figure here is an estimate.

========================== =============================================
Figure                     Value
========================== =============================================
Die                        299.808 x 170.640 um
North band                 46 um (planned 20)
Channels between lanes     5.02 um
Top cells after repair     7,077 um2, 44% of the rows left by the macros
Worst setup slack          +48.1 ps
Total negative slack       0
Global placement overflow  0.0998
Chains                     7 on core_clk (1,300 or 1,301 flops), 1 on
                           mon_clk (650)
SLVT share                 2.9% of the cells
========================== =============================================

The north band grew from the planned 20 um to 46 um, because the top has
more than twice the planned 17,000 cells. The floorplan widens the band in
2 um steps until the top's own cells, counted as scan flops, need at most
55% of the free rows by its estimate. The estimate (52%) is conservative,
and the placer found 16,120 um2 of free rows, so the placed cells fill 44%
of them.

The worst paths lie in the adaptation's gradient multipliers and its shared
transform, none across a lane boundary::

  Startpoint: u_adapt.u_gradient.factor_e_re[1]$_DFF_P_
  Endpoint: u_adapt.u_gradient.product_c[18]$_DFF_P_
  802.6 data arrival time, 850.7 data required time, 48.1 slack (MET)

The floorplan check passes at both levels (18 and 27 items), and the CI
rules find no unconstrained endpoint, no constraint that matches nothing, no
illegal macro and no unconnected supply on the stitched top.

Two later netlists of the top (39,098 and 39,210 cells, 9,753 flops each)
placed at +39.8 ps and +32.9 ps in the same outline. The worst path of the
latter runs inside the window constraint engine::

  Startpoint: u_adapt.u_window.product_flags[3]$_DFF_P_
  Endpoint: u_adapt.u_window.carry$_DFFE_PP_
  32.9 slack (MET)

The first clean rebuild of both levels also showed a fault of the
floorplan check rather than the layout: the chain on ``scan_in[38]`` starts
about 250 um from its port, behind nine repeaters, and the check followed
at most eight. It now follows up to 64. The top's chains are ordered in
strips from west to east like the lane's, while its scan ports sit on the
west edge, so the eastern chains have long wires to their ports. Scan
shifts at 100 MHz, so this costs only repeaters.

Not checked: hold, the clock tree, routing, the grid's drop, and timing
flat across the lanes.
