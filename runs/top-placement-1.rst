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

Not checked: hold, the clock tree, routing, the grid's drop, and timing
flat across the lanes.
