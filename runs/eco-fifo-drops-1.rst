FIFO drop counters as an ECO
============================

Release 1.3 adds ``FIFO_DROPS`` (0x08) by an engineering change on release
1.2's routed top, as the plan's part on release 1.3 describes. This run is
the first whole pass of the stage on a build folder of its own: ``make -j3
signoff THREADS=4`` on commit 40d72ca with the changes up to commit 1d3f3a7
in the working tree, then ``make eco-checks eco-flat eco-classes
check-power-eco`` after the fixes below. The build first made release 1.2's
levels again. Their final DEFs equal the released ones (lane
``f1baa8c0d4ec``, top ``4676b49a76bd``), and both passed sign-off under the
release bars, so the ECO started from the released database.

The patch
---------

Simulating both synthesized netlists on 8,192 random patterns found 132
registers whose next state differs, and the equivalence diff named two more
(``u_pkt_dec.hdr_err`` and ``u_pkt_dec.reg_rd_valid``), whose difference
needs a header that no random pattern gives. The stage copied 622 gates and
the 34 new registers into the routed database and removed 440 gates that fed
only the cut-off cones. From the patch log::

  eco patch: 656 cells added, 440 removed, 134 pins moved
  eco patch: pass 1, 146 inputs moved to nearer copies of their nets
  eco patch: 34 registers ahead of u_pkt_dec.acc_wr_data\[11\]$_DFF_P_ on its chain
  eco patch: 1063 nets routed again

The new registers hang on seven leaves of the core tree (at most eight new
sinks a leaf) and on ten scan enable nets, none of which went above 21
loads. Repair then ran in two functional rounds with every start cell held::

  eco func before: setup -84.8 ps at SS, 181.0 ps at FF; hold 17.6 ps at SS, -0.2 ps at FF; 83 slew ...
  eco func after.1: setup -33.4 ps at SS, 180.9 ps at FF; hold 17.5 ps at SS, 7.4 ps at FF; 0 slew ...
  eco func after.2: setup 3.5 ps at SS, 180.9 ps at FF; hold 17.4 ps at SS, 7.4 ps at FF; 0 slew ...
  eco shift: 0 cells changed, 0 checks still failing

Before the repair the status queue's write missed by 84.8 ps, because the
read data now passes the new ``FIFO_DROPS`` mux and the copied select
gates, whose loads the patch placed without buffers. Fourteen start cells
that the repair had shifted aside were put back.

Sign-off of the patched top
---------------------------

``signoff run signoff/txeq_fifo_drops.toml --release`` passed every check
but ``record``, which had no row for the new configuration yet. It was then
recorded with ``--record --only
bench,size,placement,routing,slack,power,design,constrained,exceptions``.
The frozen comparison against release 1.2's final DEF::

  frozen pass ports | 0 changes
  frozen pass pins | 0 changes
  frozen pass pin_order | 0 changes
  frozen pass outline | 0 changes
  frozen pass placement | 0 changes
  frozen pass clock_tree | 0 changes
  frozen pass listed | 0 frozen.except names that match no change
  goals pass cells_added | 1036 (at most 1100)
  goals pass cells_moved | 0 (at most 0)
  goals pass nets_rerouted | 2530 (at most 2700)

The 1,036 added cells are the 656 of the patch and 380 buffers and sized
copies of the repair. No start cell was resized. The patch step routed
1,063 nets again and the two repair rounds 583 and 801, many of them the
same ones. The rest of the 2,530 rerouted nets are neighbours that the
router moved aside, as it does on a routed database, and the wire length
grew by 11.3 mm (2.9%).

=================================== ================= =================
Figure                              Released top      Patched top
=================================== ================= =================
Setup, func SS (sign-off)           +29.0 ps          +6.2 ps
Hold, func FF (sign-off)            +7.3 ps           +7.2 ps
Hold, shift FF (sign-off)           +7.3 ps           +7.2 ps
Flat, func setup / hold             +27.6 / +7.2 ps   +5.7 / +7.2 ps
Flat, shift hold                    +7.2 ps           +7.2 ps
Registers                           9,649             9,683
Placed cells                        51,467            52,063
Standard-cell area                  7,682.2 um2       7,752.9 um2
Wire length                         393.4 mm          404.7 mm
core_clk mean arrival, SS / FF      449.3 / 278.2 ps  449.7 / 278.5 ps
IR drop, VSS                        1.043%            1.044%
Power, adapting copy (TT)           137.11 mW         137.31 mW
=================================== ================= =================

The worst setup path of the patched top is the one that the plan named,
from ``u_status.head[1]`` to ``u_status.queue_data[0][12]``, now ending in
the copied ``eco_40902`` (an AND2x6 that selects the read data for 24
queue bits) and ``eco_44510``. It had 29 ps in release 1.2. The margin is
thin, but sign-off at SS and flat timing agree on it to 0.5 ps.

Slack by path class
-------------------

The path classes ran on both tops' sign-off netlists and parasitics
(``make path-classes`` and ``make eco-classes``). Two classes were added
for the patch, the register block and the status queue's writes. Every
class kept a positive slack. The classes that moved by 5 ps or more in
functional mode, in ps:

====================================== ===== =========== =========== =======
Class                                  Check Released    Patched     Change
====================================== ===== =========== =========== =======
All paths                              setup +27.6       +5.7        -21.9
Status queue writes                    setup +29.8       +5.7        -24.1
Register block (u_regs)                setup +146.4      +96.7       -49.7
Packets (beat register to decoder)     setup +159.0      +121.3      -37.7
Accumulator bypass                     setup +126.9      +67.4       -59.5
Into lane 0                            setup +301.4      +254.2      -47.2
Into lane 1                            setup +384.0      +347.0      -37.0
Writes into u_adapt.u_loop_ram         setup +195.2      +176.9      -18.3
Accumulator read address               setup +275.1      +263.7      -11.4
Status output (sts_*)                  setup +113.0      +103.3      -9.7
Writes into u_weight_ram3              setup +454.8      +445.0      -9.8
All paths, SS                          hold  +22.2       +16.2       -6.0
Status queue writes, FF                hold  +16.4       +24.1       +7.7
====================================== ===== =========== =========== =======

The accumulator's bypass lost 59.5 ps because its sums now also drive
copied gates of the status queue's read data in the north band. The worst
of them, ``s2_sum[2]``, reaches ``eco_44821`` and ``eco_44960`` through a
slew buffer that the repair added, and its clock to output grew by 35 ps.

What failed on the way
----------------------

- The path classes' planted fault, 1 pF on lane 2's ``wt_rdata[45]``, failed
  the released top's weight read by 4.6 ps but left the patched top's at
  +45.5 ps, so the case passed and the check stopped. The patch's detailed
  route had taken 50 ohms off the top's part of that net (498.5 to 448.9
  ohms in the extracted SPEF). On the patched top the case now plants
  1.5 pF.
- The floorplan check failed on the final DEFs of both tops ("widest net
  has 127 loads"): it read a routed net's points as pins. It now reads the
  pins ahead of the net's options, finds 24 loads on both, and fails on a
  copy whose two enable nets are joined (48 loads).
- The four-state run on the patched top's routed netlist failed with "0
  clock gates watched, expected 10", because the tree's repair had sized
  the ten gates up to ICGx8DC, which the bench's watch did not bind. With a
  second bind for the routed netlist it passed with all ten enables known.
- The mutants of the patched configuration first failed on 25
  ``[[mutants.keep]]`` entries for modules that only the lanes hold. With
  the seven left, the draw passed at 27 of 30, and 28 of 30 once the new
  vectors below were in.

Mutants
-------

The draw falls on the four modules that the patch changes. At the default
seed two mutants lie on lines that the patch adds, and both were caught. A
trial of seeds 2 to 4 by hand put 12 more there, of which 11 were caught
and one was proved equivalent. The default draw left four survivors, all
in release 1.2's logic. One (bit 1 of the status queue's write place for the
adaptation event) is caught by new ``packets`` vectors. The other three,
``load_beat_last``, ``next_entry[3]`` in its hold arm and ``pack_left[6]``,
were worked through on the RTL and no input reaches an output through them.
A draw without the keep entries had left ``reg_rd_addr[3]`` stuck at 0 in
the ``CTRL`` compare, which changes the read mux only at 0x09, an address
that is never read. Seed 3 still fails at 25 of 30 on release 1.2's logic
of ``u_status`` and ``u_regs``, and it is not the configured draw.

Not checked
-----------

- The ECO's own repair sees the timing of its flow. Its +3.5 ps at SS came
  out at +6.2 ps in sign-off, and nothing else stood between them.
- The claims that three survivors are unobservable rest on reading the RTL,
  not on a proof.
