Top layout after placement
==========================

The placed top (``doc/layout.rst``) is given its clock trees, repaired,
routed, filled and streamed by ``flow/txeq/cts.tcl``, ``route.tcl`` and
``finish.tcl``, with shared procedures in ``flow/lib/top_backend.tcl``.
Every step loads the kit's slow (SS) and fast (FF) libraries of all three
Vts, the memories' typical view at both corners, and the lane's slow and
fast views, so that one session repairs setup at SS and hold at FF. Until
the lane is routed it has only a slow view, which then stands at both
corners. Repair keeps off SLVT, as placement does.

Stages
------

Each stage saves its database under ``build/pnr/txeq/`` and runs again only
when the content of its inputs changes, the lane's views among them.

============ ===================== ===============================================
Stage        Database              Does
============ ===================== ===============================================
cts          ``tree``, ``scan``,   port buffers, clock trees, DAC clock paths,
             ``cts``               lane trim, early memory clocks, setup and
                                   hold repair, then ``scan_clk``'s trunk and
                                   branches, then hold in shift mode
groute       ``global``,           global route, repair on its routes, then hold
             ``groute``            in shift mode with incremental routes
route        ``route``             detailed route
eco          ``eco``               extracted timing in both modes, repair of what
                                   fails with other cells locked, routes mended
final        ``final``             fill, DEF, extraction, timing at both corners
gds          ``final.gds``         the DEF streamed with the kit's cells and the
                                   lane's layout
============ ===================== ===============================================

=========================== ======================================================
Target                      Does
=========================== ======================================================
``cts-txeq``                Through the clock tree
``groute-txeq``             Through the global route, to be judged before the
                            detailed route
``route-txeq``              Through the detailed route
``eco-txeq``                Through the ECO stage, as the lane's
``final-txeq``              Final database, DEF and SPEF
``gds-txeq``                ``final.gds``
``check-backend-txeq``      The checks below on the final layout, and the broken
                            copies that they must fail
``clock-insertion-txeq``    Insertion delay from every clock pin in both modes at
                            SS and FF, for the integration notes, and a lane
                            view without its max clock tree paths, which must
                            fail
``skew-schedule-doc``       The skew schedule document from the final layout
                            (``RUN=name`` names the run)
``hold-share-doc``          The hold-cell table of the plan and the README's
                            row, from both routed levels (``RUN=name``)
``doc/layout/txeq.png``     Picture of the routed top
=========================== ======================================================

Clock trees
-----------

``core_clk`` and ``mon_clk`` get trees behind their clock muxes, built from
LVT buffers (``BUFx4`` to ``BUFx16f``, ``BUFx24`` at the root) with a skew
bound of 25 ps and a sink slew of 60 ps at SS. Each lane's ``core_clk`` pin
is a sink whose view gives its insertion delay, so the builder reaches the
pin early by that much and the lane's registers line up with the top's.
The builder weighs that delay as one sink among thousands, and it left
three of the lanes about 32 ps early of the top's mean at SS. One
``BUFx4`` in front of each pin that is more than 12 ps early brings it back.

The memories' clock pins are taken off the net before the tree is built,
because the builder would otherwise put them on a tree of their own with
the lanes. Eight of the twelve pins sit behind clock gates, which the stage
finds as the gate cells that drive a memory pin. Each gate moves beside its
pin and takes ``ICGx8DC``, since the RTL's ``ICGx1`` needs 144 ps at SS to
drive the pin. Once the tree stands, each memory's free pins get a ``BUFx8``
beside them. The input of each such buffer and of each gate is fed by a
tap, a further ``BUFx8`` beside a tree net's driver, and the stage takes the
tree net that brings the pin closest to the register mean less 60 ps, never
more than 8 ps later, after trying the sixteen nets that its first
measurement puts nearest. The pins of a memory load a net with 25 fF each,
so without the buffer a long wire to them cost over 100 ps, and without the
tap the buffers' long input wires loaded a ``BUFx4`` of the tree to 172 ps
of slew (run gating-1). The offsets end between 52 and 70 ps early at SS.

The core tree's leaves each take 48 registers. Left to itself, the tree
builder filled them to 45 to 47 on one placement of release 1.4 and to 25
to 27 on another that differed only by the pins' places, and the smaller
leaves, 292 against 177, set every register about 80 ps later (run
spares-1). Spare flops that were sinks of the tree did the same, so the
top's are tied (the plan's part on spare cells).

The window engine's and the write-back's clock gates move to the middle of
their registers, and the tree builder builds a tree from each gate's
output as from each clock mux. Once the trees stand, each gate is hung
like a memory's buffer, through a tap, so that its registers' mean meets
the mean of the registers that no gate holds. Their trees take about
115 ps, and the gates land within 14 ps of that mean.

Each DAC clock reaches only its lane's pin through its clock mux, so it gets
no tree. Its port is moved in front of the lane's pin, and the mux is moved
beside the pin and takes the SLVT cell. The budget from ``dac_clkN`` to the
data ports is 909 - 500 - 30 = 379 ps, of which the lane's constraints give
it 290 ps from its ``dac_clk`` pin, which leaves 89 ps for the top's port
buffer and mux in front of the lane and its port buffer behind it.

``scan_clk`` is distributed in a session of its own after the functional
trees, with the shift constraints loaded, so that the clock it balances is
the one that shift mode runs on. The stage takes out whatever buffers
repair left on the port's net, and finds the muxes by asking for the cell
behind each functional clock port. It times each tree with every mux on
the port buffer's net and takes the tree with the longest delay from its
mux (the core tree) as the reference, which keeps ``scan_clk`` straight
from the port's buffer. A ``BUFx12f`` trunk then runs past the other muxes,
nearest first, and each of them gets a chain of ``BUFx2`` buffers from the
trunk. Each chain starts at the length that the delay of one buffer gives
for its tree's shortfall, and is then lengthened or shortened one buffer
at a time until the tree's registers, a lane's counted at its pin's
arrival plus the middle of its view's clock tree paths, sit within half a
buffer's delay of the reference tree's at SS. At the end, each chain keeps
the length that leaves the smaller error over both corners. The trunk and
chains are placed beside their muxes, kept from repair, and marked as
clock nets. In release-1.1 the trunk was routed on M4 to M7 and the chains,
whose buffers stand side by side, on M2 and M3.

Every port has a buffer, because sign-off wants one between each switching
port and the logic: ``buffer_ports`` for data ports and a ``BUFx12f`` by
hand for each clock port. The DAC ports' buffers become ``BUFx12f`` and are
kept from repair. Repair at placement, before the ports had buffers, may
leave a buffer of its own on a lane's DAC output; the tree stage takes any
such buffer out, so that the lane's pin drives the port's buffer directly,
and keeps that net from later repair. In a clean build there was one on
each of the 68 DAC ports, and it took 20 ps of the 89 ps share.

Repair
------

Setup and hold are repaired after the tree and again on the global routes,
hold with a margin of 10 ps (the memories' own 50 ps of hold is in their
views). ``scan_mode`` and ``scan_clk`` are held by case analysis in
functional mode, so their cases are lifted while ``repair_design`` buffers
their nets. The buffers on ``scan_clk``'s net are taken out again by the
next session, which builds that net's distribution itself. A session of its own then repairs hold in shift mode, where
only the shift constraints time the inputs against the trees. It leaves out
the paths that start at registers: sign-off found those met on the
extracted layout, while the estimates put some far short, and padding a
lane's ``scan_out`` there broke that port's functional bound of 909 ps.

Routing
-------

Signals route on M2 to M7, with 25% of every layer's tracks kept back in
global routing. The global route is judged before the detailed one from
its worst paths and from ``groute.congestion.rpt``, which
``scripts/congestion_map.py`` draws as a map of 10 um tiles. The edges over
the reserve gather under the weight memories, where the lanes' ``wt_*`` and
``frm_*`` pins meet the north band, and none is over its real capacity. M8 and M9 carry only the supply mesh, and get the
extraction rules' resistance by ``set_layer_rc`` in every session. Fill is
plain filler cells of each row's Vt, since decap cells placed after the
routes can break the spacing to their wires. The GDS merge lets the
memories' cells stay empty, because the kit has no layout for them.

Checks
------

``check-backend-txeq`` measures the figures below on the final layout with
its extracted wires, then plants one fault in a copy of the layout for
each check (``tests/cases/backend/``) and fails unless the check fails on
it.

=============================== ================================= ===================================
Check                           Limit                             Planted fault
=============================== ================================= ===================================
Channels between partitions     at most 10 um, lanes in one row   ``u_lane3`` moved 6 um east
Skew per clock                  at most 60 ps at SS and FF        one register 6 buffers late
Lanes against the top's mean    within 30 ps                      (same copy)
Insertion, both modes           at most 600 ps at SS and FF       ``scan_clk`` 12 buffers late into
                                                                  the ``mon_clk`` mux
Skew over both levels, both     at most 100 ps at SS and FF       (same copy)
modes
Memory offsets, both modes      within 120 ps of the top's        (same copy)
                                register mean
Memory clock offsets            30 to 120 ps early, the paths     weight memory 2 behind 8 buffers
                                they serve met
Written reasons of the offsets  one for every offset in the       the configuration without its
                                sign-off configuration            offset entry
Hold cells                      at most 8% of the top's own area  2,000 ``BUFx16f`` named as hold
                                                                  cells
DAC paths at SS                 lane 290 ps, top 89 ps, slack     5 buffers in front of
                                met                               ``u_lane1/dac_clk``
=============================== ================================= ===================================

Sign-off holds registers on port paths to 30 ps of their clock's mean, so
the registers of a clock may spread by twice that. A lane's registers
count at its pin's arrival plus the insertion delay of its view, read at
20 ps of slew.

The specification's insertion and skew targets name no mode, so
``make clocks-txeq`` judges them in each mode in a session of its own,
``scan_clk`` in shift mode included. Insertion runs to the latest register
or memory clock pin of both levels, and skew spans the late arrivals at the
top's registers and at the lanes' registers, which count from the pin's
arrival plus the min and the max clock tree path of the lane's view. The
view's min path comes from an early analysis, so a lane's span is wider
than its registers' late arrivals by about 10 ps. The memories' scheduled
offsets are judged against their own 120 ps bound around the top's register
mean instead of the skew.

Skew schedule
-------------

The memory offsets are built in the tree stage, not set in the
constraints. Each memory's clock pins come off the net before the tree is
built. Once the register tree stands, the memory gets a ``BUFx8`` of its
own, placed about 4 um west of its first clock pin and driving all of its
clock pins, so that a two-port memory's read and write clocks share one
net. The buffer's input is then tried on the tree nets that arrive more
than 10 ps ahead of the target, the register mean less 60 ps. They are
tried latest first, with 0.1 ps taken off a net's arrival for every
micron between its driver and the memory, and each try is timed on
estimated wires. The first twelve are all tried, and further ones only
until one fits. The buffer stays on the net that brings the memory's pins
closest to the target, never more than 8 ps later, and is kept from repair.
From then on an offset moves only with the register mean, which repair
and routing shift.

``make skew-schedule-doc RUN=name`` writes the schedule (the document
"Skew schedule") from the routed top's database and extracted wires, in one
session of the layout tool. It lists, for each offset, the worst path of
every check that the offset serves and of every one that pays for it, with
the slack with the offset and without it. Without the offset, the same path
is moved by the offset, because every path into or out of the memory moves
alike. It writes nothing when an offset fails its check or has no written
reason in the sign-off configuration.

To repeat a row by hand, take ``report_arrival`` at the memory's clock pin
less the mean arrival at the top's own ``core_clk`` registers at the same
corner. Then time the memory's worst paths with ``report_checks``, using
``-to`` its inputs or ``-from`` the memory, and
``-path_delay max -corner slow`` for setup or
``-path_delay min -corner fast`` for hold. Taking the offset away adds it
(negative for an early pin) to the hold slack of a path into the memory
and to the setup slack of a path out of it, and subtracts it in the other
two cases.

``make hold-share-doc RUN=name`` runs the hold-cell check on both routed
levels and on the two tree-stage builds, and writes the table that the
plan includes and the hold row of the README's targets.

Closure by path class
---------------------

``make path-classes`` also classes the top's paths, timed flat: the top's
routed netlist is linked to the lane's at all four instances, with the
lane's SPEF read under each, so that every path across the partition
boundary is timed whole. The classes are the weight reads and weight
addresses of each lane, the accumulator's loop, memory read and read
address, the shared transform's complex multipliers and one-word feedback,
the gradient multipliers, the writes into each of the seven memories, the
paths into and out of each lane, the ports by interface, the crossings
that the constraints bound with ``set_max_delay``, and the scan chains.
The document Slack by path class lists the queries and every figure. The
figures here are from run release-1.1, in functional mode unless stated.

The two paths that the specification fixes to one cycle both meet at SS,
the weight read with most of the period to spare:

======================================= ============= ============================================
Path                                    Setup, SS     Worst path
======================================= ============= ============================================
Weight read, worst of the four lanes    +571.8 ps,    ``u_weight_ram1.u_macro/rdata_out[37]`` to
                                        estimate      ``u_lane1/u_bin_eq.m_wr[3]$_DFF_P_/D``
Accumulator add, saturate and bypass    +61.4 ps      ``u_adapt.u_acc_pipe.s1_clear$_DFF_P_`` to
                                                      ``u_adapt.u_acc_pipe.s2_sum[58]$_DFF_P_/D``
Accumulator memory read into the adder  +79.3 ps,     ``u_adapt.u_accum_ram.u_macro/rdata_out[0]``
                                        estimate      to ``u_adapt.u_acc_pipe.s2_sum[4]$_DFF_P_/D``
======================================= ============= ============================================

The weight memory's read data leave about 240 ps after its clock pin (the
typical view with its 10% derate), and one input buffer in the lane takes
them to the multiplier input register with most of the cycle left. The
accumulator's worst path starts at the clear flag and runs through the
operand select, the 32-bit add and the saturation back to the sum register,
19 cells and 786 ps from the clock pin. It lost 16.8 ps against
release-1.0. The database is byte for byte release-1.0's up to the tree's
functional repair, and from the scan clock's stage on, the repair on the
global routes chose other cells for this path, which now ends at
``s2_sum[58]``. Figures marked as estimates start or end at a
memory, whose typical view stands at every corner.

The closest classes in setup are the shared transform's complex
multipliers (+24.9 ps, in the real split's rotation), the gradient
multipliers (+29.7 ps) and the DAC outputs (+33.1 ps at ``dac_valid0``).
Within 10 ps of zero there are three hold classes at FF. The DAC outputs in
shift mode are the closest (+4.9 ps at ``dac_data2[13]``, lanes 0 and 1 at
+7.1 and +6.4 ps): since release 1.1 they are held at 0 against the mean of
all registers, and the flat view takes that mean over the lanes' registers
too, while the top's own sign-off, against its own registers, gives them at
least 11.1 ps. The lanes' own chain hop follows at +8.3 ps in both modes,
the same as in the lane alone (Lane layout after placement, Closure by path
class), and the heads of lane 0's chains from ``scan_in[5]`` at +8.8 ps in
shift mode. The top's own chains have +11.1 ps
(``u_adapt.u_loop_fifo.storage[10][29]`` to the SI pin of
``storage[15][4]``).
