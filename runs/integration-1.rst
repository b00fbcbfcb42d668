Clock insertion delays for integration
======================================

The chip's clock plan needs the insertion delay from each clock pin of the
block, because the port budgets are taken against the clock at our
registers. ``make clock-insertion-txeq`` measured it on a routed build of
commit a4939c4. No flow script, constraint or RTL file has changed since
commit 0ac4406 of release-1, and the build's own reports give release-1's
figures (``core_clk`` registers 443.2 to 465.7 ps at SS, DAC slack +32.5 ps,
hold cells 6.34%), so the layout is that of release-1.

The target runs ``scripts/clock_insertion.tcl`` four times, once for each
mode and corner, on the final database with its SPEF and the lane's view of
that corner. Each tree is walked from its clock mux through buffers and
inverters, and every other cell on it is a sink: a register, a memory or a
lane. A lane counts at its pin's arrival plus the min or max clock tree path
of its view, read at the slew at the pin. Early and late arrivals carry the
constraints' 5% derates. In functional mode every register of a clock must
be found on its tree, and all were (8,997 on ``core_clk``, 652 on
``mon_clk``). The four sessions and the broken case took 31 to 38 s together.

From ``build/pnr/txeq/reports/clock_insertion.rpt``::

  mode  corner clock    tree     sinks      count  earliest      mean    latest
  func  SS     core_clk core_clk registers   8997     376.6     420.6     465.7
  func  SS     core_clk core_clk memories      12     307.5     350.3     397.5
  func  SS     core_clk core_clk lanes          4     378.1     422.3     463.1
  func  SS     dac_clk0 dac_clk0 lanes          1     192.2     202.0     211.8
  func  SS     mon_clk  mon_clk  registers    652     258.3     285.0     311.6
  shift SS     scan_clk mon_clk  registers    652     521.0     580.7     640.4
  shift SS     scan_clk all      registers   9649     377.2     433.4     640.4
  pass  shift at SS, early and late arrival with the constraints' derates

============================ ====================== ======================
Mean insertion (ps)          SS                     FF
============================ ====================== ======================
``core_clk``, registers      420.6                  257.4
``dac_clk0`` to ``dac_clk3`` 201.7 to 202.4         119.0 to 119.3
``mon_clk``                  285.0                  176.4
``scan_clk``, core tree      422.7                  257.8
``scan_clk``, DAC trees      272.9 to 504.9         153.7 to 268.7
``scan_clk``, mon tree       580.7                  309.4
``scan_clk``, top registers  433.4                  261.2
============================ ====================== ======================

The integration notes give the whole table. A copy of the lane's slow view
with its max clock tree paths renamed to min ones must fail, and did::

  FAIL  u_lane1/core_clk: the lane's view has no clock tree path for core_clk

Two things stand out. In shift mode ``scan_clk`` reaches the loopback
registers last, up to 640.4 ps at SS. That is above the 600 ps to which the
lane's own check holds insertion, while no check of the top judges
insertion in shift mode. The shift timing itself passed sign-off in
release-1. The same registers take ``scan_clk`` after the core tree's mean
(309.4 against 257.8 ps at FF), which is why a hold check at 0 on the
loopback inputs needs delay cells. The comment on that constraint speaks of
the short mon tree instead.

Not measured: the typical corner, and insertion without the OCV derates.
The lanes' figures rest on the lane's timing view.
