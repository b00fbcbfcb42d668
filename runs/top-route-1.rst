Top routing, first layout
=========================

The placed top (38,233 cells and 9,649 flops from synthesis, the netlist of
the RTL as it stood during these runs) was taken through the clock
trees, global and detailed routing, fill and extraction, first against the
lane's placed abstract and then against its routed views (``core_clk``
insertion 168 ps at SS and 108 ps at FF). Only the runs on the routed views
count. Every run used four threads pinned to four cores.

Placed abstract
---------------

The placed lane has no clock tree, so its ``core_clk`` pin is 2.4 pF with no
insertion delay. The tree builder drove it with a slew of 2.4 ns and
stretched the top's tree to 1.2 ns to match it. We only used these runs to
bring up the scripts.

Memories off the router's tracks
--------------------------------

The first detailed route on the routed views stopped at once::

  [ERROR DRT-0073] No access point for u_adapt.u_ref_ram.u_macro/rd_out[0]
  (fakeram_256x64). 278 pins have none

The kit's memories have 24 nm square pins on M4, and the floorplan had put
both ``fakeram_256x64`` on the 0.27 um row grid (at y = 42.93 and 81.27 um),
which is off the M4 track pitch of 0.048 um. The memories now stand on the
lanes' 2.16 um grid, as the lanes do. The weight and accumulator memories
were on it already by chance, so only the two frame memories moved, by 0.27
and 0.81 um. The route then finished with no violations.

Clock paths
-----------

The first clock report showed three lanes' registers (pin arrival plus the
view's insertion) 32 to 35 ps ahead of the top's mean at SS, because the
builder weighs a lane as one sink among 9,000. A ``BUFx4`` in front of each
lane pin that is more than 12 ps early now brings them back.

The DAC path of lane 3 took 92.7 ps at the top against a share of 89 ps,
because its ``dac_clk3`` port lay 45 um from the lane's pin. The port is
now moved in front of the pin, and the mux beside it takes the SLVT cell.
Adding a buffer at every port for sign-off then put the smallest buffer on
the DAC outputs, which took 45 ps of the share alone, so those take a
``BUFx12f`` and are kept from repair.

Hold in shift mode
------------------

The first sign-off run found two chains' first flops short of hold in
shift mode (``scan_in[32]`` by 78 ps at SS), because only the shift
constraints time ``scan_in``. A shift-mode hold repair of the whole design
after each functional one added 1,772 and then 1,694 hold cells, and
padded ``scan_out[7]`` with 17 buffers against a hold miss that sign-off
does not see, which broke its 909 ps bound::

  Endpoint: scan_out[7] (output port)
  -33.2 slack (VIOLATED)

The shift repair now leaves out the paths that start at registers. Kept
to the paths from ``scan_in`` alone, it let 33 paths from ``lb_*`` to the
loopback framer miss hold in shift mode at sign-off (-44 ps at SS), so the
other inputs are repaired there too.

Electrical
----------

The first sign-off run also failed ``electrical`` on two counts. Six clock
ports met their muxes with no buffer, and ``scan_mode`` reached the six
clock muxes through one ``INVx1`` over 270 um (650 ps of slew at SS against
320). Every clock port now gets a ``BUFx12f``. Repair passes over the mode
nets while their cases hold them constant, so the cases are lifted for
``repair_design``, the parasitics estimated again, and the buffers it adds
(11) are kept from the setup repair, which took them out before.

Results
-------

Figures are from the extracted final layout, setup at SS and hold at FF,
unless a row says otherwise. "First routed" is the first run that passed
the detailed route (memories on the grid, shift repair over the whole
design not yet added), "final" the run that this record ends with.

================================== ===================== =====================
Figure                             First routed          Final
================================== ===================== =====================
Worst setup slack, flow            +18.4 ps              +25.6 ps
Worst setup slack, sign-off        +27.9 ps              +31.4 ps
Total negative slack               0                     0
Worst hold slack, flow             +11.2 ps              +9.8 ps
Worst hold slack, sign-off         -78.3 ps (shift, SS)  +10.8 ps
core_clk mean and skew, SS         497.9 ps, 42.7 ps     499.5 ps, 30.1 ps
core_clk mean and skew, FF         299.3 ps, 24.4 ps     300.5 ps, 15.3 ps
Lanes from the top's mean, SS      -35 to -19 ps         -9 to +25 ps
mon_clk mean and skew, SS          263.6 ps, 2.3 ps      266.5 ps, 2.6 ps
dac_clkN at the lane's pin, SS     59 to 69 ps           55 ps
DAC paths: top share, slack        83 to 93 ps, +18 ps   75 ps, +33 ps
Memory offsets, SS                 -51 to -91 ps         -71 to -98 ps
Memory offsets, FF                 -30 to -61 ps         -42 to -61 ps
Hold cells, share of own area      6.45%                 6.63%
Global route overflow              0                     0 (68 edges over the
                                                         25% reserve)
Router violations                  0                     0
Sign-off electrical                slew, port buffers    pass
================================== ===================== =====================

The early memory clocks save less than the plan feared. After the
functional repair of the tree, the hold cells take 3.31% of the top's own
area with the offsets and 3.88% without them (244 and 288 um2), so the
offsets save about 580 cells. The offsets came out near 80 ps at SS and
50 ps at FF rather than 60, because the register mean moved later in repair
and routing while the memories' own buffers stayed. The schedule in
``build/pnr/txeq/reports/skew_schedule.rpt`` shows every memory's worst
hold path 3 to 28 ps short without its offset::

  u_weight_ram1.u_macro/wclk  -77.5  -52.9  hold  25.4  -27.5
    u_wt_writer.ram_waddr[9]$_DFF_P_/QN -> u_weight_ram1.u_macro/waddr_in[4]

No register needed an offset of its own, since no path failed.

On the final layout ``signoff run signoff/txeq.toml --only slack,electrical``
passed both groups (36 and 13 items). A rebuild of every stage from the
committed flow gave the same DEF, byte for byte. ``--only clocks`` could not
run, because the configuration's ``[[timing.offset]]`` names the memories'
clock pins where sign-off matches register instances. ``make
check-backend-txeq`` passed every check and failed each on its planted
fault::

  FAIL  core_clk at slow: skew 158.3 ps over 60.0
  FAIL  u_weight_ram2.u_macro/wclk offset 154.1 ps (slow), 79.1 ps (fast), over 120
  FAIL  hold cells at most 8.0% of the top's own area
  FAIL  dac_valid1       lane 269.7 ps, top 203.8 ps, slack -94.4 ps

Not checked here: DRC, LVS, the grid's drop, power, the bench on the
netlist and the rest of the sign-off run, which waits for the lane's whole
run. The memories' timing is their typical view derated by 10%. The
offsets' slack without them is the same path moved by the offset, not a
second layout.
