Layout up to placement
======================

Both levels are laid out by a small Tcl flow in ``flow/``, one script per
step and level, with shared procedures in ``flow/lib/``. The scripts use
OpenROAD's commands and find every object by query: partitions and memories
by their cell, weight memories by the lane whose ``wt_raddr`` they read, and
ports by name patterns. Which tool runs them is set in ``tools/``.

Stages
------

Each stage reads the database of the one before, saves its own under
``build/pnr/LEVEL/``, and runs again only when the content of its inputs
changes (scripts, netlist, constraints, the previous database and the tool's
version). The sums of those inputs are kept in ``STAGE.sha256`` beside the
database.

============ ================================ =====================================
Stage        Script                           Does
============ ================================ =====================================
floorplan    ``floorplan.tcl``, ``pdn.tcl``   outline, macros, taps, pins, grid
swap         ``scan.tcl``                     plain flops become scan flops
gplace       ``place.tcl``                    global placement, pins placed again
stitch       ``scan.tcl``                     chains ordered by location
place        ``place.tcl``                    repair, legal placement, DEF,
                                              and the lane's abstract for the top
============ ================================ =====================================

=========================== ====================================================
Target                      Does
=========================== ====================================================
``place``                   Both levels through placement
``STAGE-LEVEL``             One stage, such as ``gplace-txeq_lane``
``def-LEVEL``               Placed DEF for the early sign-off run
``ci-layout``               Lane through the stitched global placement, then the
                            flow rules: no unconstrained endpoint, no constraint
                            that matches nothing, no illegal macro, no
                            unconnected supply
``check-floorplan``         Floorplan and scan check on both placed levels, and
                            on planted faults that it must catch
``pictures``                ``doc/layout/LEVEL.png``
=========================== ====================================================

Lane outline
------------

The lane is sized from its netlist as it will be after scan insertion: every
plain flop is counted at the area of its scan twin (``SDFHx1`` is 0.3645 um2
against 0.2916 for ``DFFHQNx1``). That area, with 5% added for the clock tree
and repair and with the taps, is placed at 62% of the core, and the core is
a 2:1 rectangle standing on its short side. A margin of 0.54 um (two rows)
lies between core and die.

For the first full netlist (24,734 cells, 5,319 flops, 3,624 um2):

========================== ===============================================
Quantity                   Value
========================== ===============================================
Cells with scan flops      4,012 um2
Core                       58.698 x 117.450 um (1,087 sites, 435 rows)
Die                        59.778 x 118.530 um
Placed utilization         60.3% (cells and taps over the core)
========================== ===============================================

The placed figure sits below 62% because the tree and the last repairs are
still to come. The check accepts 58.0% to 63.0% at placement: the low end is
62 / 1.05 less one point for the tap estimate and row rounding, and the high
end leaves at most one point of the margin used before the tree.

Pins are on M5 only. The north edge takes ``core_clk``, ``core_rst_n``,
``scan_en``, ``scan_in``, ``scan_out``, ``frm_*``, ``wt_*``, ``ctl_*`` and
``lst_*``, with the ``wt_*`` pins kept to the middle half of the edge under
the lane's weight memory. The south edge takes ``dac_clk``, ``dac_rst_n``,
``dac_data`` and ``dac_valid``. Signals route on M2 to M5 (M1 holds the cell
pins). The grid has M1 and M2 rails and M5 straps of 0.12 um at a 5.4 um
pitch, which are the lane's supply pins.

Scan
----

After the floorplan every ``DFFHQN`` is replaced by the ``SDFH`` of the same
drive and Vt, under the same name. A ``DFFHQx4`` gets an ``SDFHx4`` and an
inverter, because ``SDFH`` has only ``QN``. Chains therefore invert between
flops, which the test patterns must allow for. The flops have no
asynchronous reset, so none needs a mux.

After the first global placement the flops of each clock are cut into
strips of equal count from west to east, one strip a chain. A chain runs
south along the west half of its strip and back north along the east half,
so it starts and ends near the scan ports on the north edge. The lane has
eight chains:

========== ============= ============================
Chain      Clock         Ports
========== ============= ============================
0 to 6     ``core_clk``  ``scan_in[0..6]``, ``scan_out[0..6]``, west to east
7          ``dac_clk``   ``scan_in[7]``, ``scan_out[7]``
========== ============= ============================

The top's own flops get the same treatment, on ports 32 to 39: seven
chains on ``core_clk`` (32 to 38) and one on ``mon_clk`` (39). The lanes'
chains reach the top's ports 8N to 8N + 7 through the netlist.

No chain ends on a flop that samples another clock or a raw reset port
first. Those flops are found by tracing from the smaller clock domain both
ways, and from ``core_rst_n`` and ``dac_rst_n``. The trace also counts the
DAC port register, which reads the FIFO's storage, so it is never a chain's
last flop either. ``scan_en`` is held at 0 by the functional constraints, so
the placement step lifts that case while repair gives the net its buffer tree
(at most 24 loads a net).

Top floorplan
-------------

The four partitions stand in a row along the south edge, XI to YQ from west
to east (``u_lane0`` to ``u_lane3``). Each is placed on a 0.432 um step in x
and a 2.16 um step in y, so that its M5 pins and rows land on the top's
tracks. The channels between them are 5.02 um and hold no rows, since a
row piece narrower than 14 um would get no tap. The south strip under the
partitions is 3.78 um tall (4.32 um from the die edge) and holds the DAC
port buffers and clock muxes.

============================ ================= ===========================
Memory                       Place             Orientation
============================ ================= ===========================
``u_ref_ram``                west column       MY, pins east
``u_loop_ram``               east column, top  R0, pins west
``u_accum_ram``              east column, foot R0, pins west
``u_weight_ram0`` to ``3``   north band, above R0, centred over its lane's
                             lane N            ``wt_*`` pins
============================ ================= ===========================

The column memories are flush with the core edge, so that no short row
piece is left outside them. Every memory stands on the lanes' 2.16 um step
in y as well, because its M4 pins are only 24 nm tall and the router reaches
none that lies off its tracks. Rows keep 2 um from every macro in x and 1 um in
y. The side columns are 22 um wide. The north band starts at 20 um and grows
in 2 um steps until the top's own cells, counted as scan flops, fill at most
55% of the rows that the macros leave.

For the first full top netlist (39,159 cells, 9,753 flops, 6,558 um2 as scan
flops) the band grew to 46 um and the die is 299.808 x 170.640 um. After
repair the top's cells fill 44% of its 16,120 um2 of rows.

The top's signals route on M2 to M7. Its grid has M1 and M2 rails, M5 and M6
straps at 5.4 um, M7 straps at 10.8 um, and an M8 and M9 mesh of 1.6 um
straps at 20 um whose M9 straps are the supply pins. The partitions join the
M6 straps from their M5 pins, and the memories get M5 straps of their own
over their M4 supply pins. The M6 to M7 vias are placed at a 0.078 um cut
pitch and the M8 to M9 vias at 0.114 um, because the default arrays break
the kit's via spacing.

Checks
------

``scripts/check_floorplan.py`` reads a placed DEF, the kit's LEF and the
level's settings, and fails on any of these:

- a setting that differs from the target (62%, 5%, pin layer, top routing
  layer, chains by clock);
- lane height over width off 2 by more than 1%, or placed utilization
  outside 58.0% to 63.0%;
- a pin off its edge or layer, at either level;
- a plain flop, a scan flop on no chain or on two, a chain that mixes
  clocks, chain counts by clock other than seven and one (``dac_clk`` in
  the lane, ``mon_clk`` at the top), or a ``scan_en`` net with more than
  25 pins;
- a macro in another orientation than R0 or MY, lanes out of order or off
  one row, a channel over 10 um, a memory away from its side or lane, a
  halo under 1 um, or a cell in a keep-out or channel;
- signal wires above M5 (lane) or M7 (top), or supply straps outside M1, M2
  and M5 (lane) or M1 to M9 (top).

The check does not trace whether a chain ends on a crossing's first stage.
That rule is kept by the stitching step, and sign-off's crossing check
judges it after layout.

``make check-floorplan`` also plants two faults and fails unless the check
catches each: ``dac_valid`` moved to the lane's north edge, and ``u_lane1``
turned to R90. ``tests/cases/floorplan/make_bad_def.py`` writes both from
the placed DEF.
