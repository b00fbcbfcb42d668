Integration notes
=================

DUNSMUIR-TXEQ is a hard block of 301.104 x 168.480 um that the chip places
80 times. It contains the top ``txeq``, four lane partitions, seven SRAMs and
the adaptation logic. Signals are routed on M1 to M7, and M8 and M9 carry
only the supply mesh. The ports, formats and registers are in the interface
document, and the structure and budgets in the plan. Every figure below
names the run that gave it. Run release-1 is the whole sign-off from a clean
checkout, and run release-1.1 is the same after ``scan_clk`` was balanced in
shift mode. Where a figure below names release-1, release-1.1 gave the same
to the digits shown.

Release 1.5
-----------

Release 1.5 flags writes to read-only registers. A ``REG_WR`` to ``ID``,
``STATUS`` or ``EPOCHS`` changes nothing and sets ``ERRORS`` bit 9
(``RO_WRITE``), which is cleared by writing 1, and ``ID`` bits 7:0 read
0x02 where release 1.4 read 0x01, so firmware can tell the two apart by
reading ``ID`` (0x54582002 for 32 points). A write to ``EPOCHS``, which
loaded both counters before, is now ignored (interface document,
Registers).

The change was made on release 1.4's routed top with its spare cells,
changing metal and vias only, and the chip takes the patched top:
``build/pnr/txeq-ro-write/final.odb`` with its ``final.def``,
``final.spef`` and ``final.gds``, and the views that ``make views`` writes
from it into ``build/views/txeq/``. The lanes and their views are release
1.4's. Every cell, the clock tree, the pins, the outline and every shape
on M6 to M9 and the vias from V5 up are release 1.4's, as sign-off's frozen
comparison and the layer comparison of the two GDS files show. The masks
that differ are M1 to M5 and V1 to V4. The scan chains are those of
release 1.4: the top's ``scan_in[32]`` to ``scan_in[37]`` chains hold
1,290 flops, ``scan_in[38]`` 1,291 and ``scan_in[39]`` (on ``mon_clk``)
652, and each lane's 752 or 753 on ``core_clk`` and 55 on ``dac_clk``.

The top's spare list (``build/views/txeq/spares.tsv``) has a column
``used_by`` that names the role of each of the 14 spares that the change
took (13 gates in groups 037, 047 and 048 and the low tie of group 047).
A later fix should take its cells from groups that no change has used.

Release 1.4
-----------

Release 1.4 is laid out again from the RTL of record, which now holds
release 1.3's ``FIFO_DROPS`` register, so the chip takes both levels' own
final databases again: ``build/pnr/txeq/final.odb`` and
``build/pnr/txeq_lane/final.odb`` with their ``final.def``,
``final.spef`` and ``final.gds``, and the views that ``make views`` writes
from them into ``build/views/``. The outline, the pins and their order and
the supply straps are those of release 1.3. Register 0x08 behaves as in
release 1.3.

Both levels carry spare cells for later metal-only fixes (the plan's part
on spare cells): 49 groups of 16 cells in each lane and 103 at the top,
4,784 cells in all, none of which drives anything. ``make views`` writes
their list for each level (``build/views/txeq_lane/spares.tsv`` and
``build/views/txeq/spares.tsv``), one row a cell with its instance, cell,
place in um and, for a flop, the net on its clock pin. The top's list
names the lanes' spares as the top sees them (``u_lane2/spare_010_nand20``)
at their places in the top. A lane's spare flops sit on balanced leaves of
its clock trees, while the top's have their clock pins on their group's
low tie. The spares add leakage and, in the lanes, the spare flops' clock
pins to the block's power, which the figures below include.

Release 1.3
-----------

Release 1.3 adds the read-only register ``FIFO_DROPS`` at 0x08, which
counts the frames that each lane's DAC FIFO drops, one byte a lane,
saturating at 255 and cleared by any write to 0x08 (interface document,
Registers). Under release 1.2 a ``REG_RD`` of 0x08 drew ``PKT_ERR``, so
firmware can tell the releases apart by that read. The change was made on
release 1.2's routed top, and the chip takes the patched top:
``build/pnr/txeq-fifo-drops/final.odb`` with its ``final.def``,
``final.spef`` and ``final.gds``, and the views that ``make views`` writes
from it into ``build/views/txeq/``. The lanes and their views are release
1.2's.

The outline, the pins and their order, the supply straps and pads, the
placement of every released cell and the clock tree are release 1.2's, as
sign-off's frozen comparison showed (run release-1.3). What moves is
timing inside the block. The 34 new registers hang on seven leaves of the
core tree, so ``core_clk`` now reaches the last register at 515.9 ps at SS
and 315.1 ps at FF, against 503.5 and 312.2 ps in release 1.2, and the
mean over the top's registers, which the port budgets count from, moved by
0.5 ps at SS and 0.2 ps at FF. The figures below name the runs that gave
them, and the patched top's own sign-off judged every port budget again.
The scan chain that took the new registers has 1,319 flops
(``scan_in[36]`` to ``scan_out[36]``).

Supplies
--------

The block has two supply pins, ``VDD`` and ``VSS``, both on M9 alone. Each is
a set of 30 vertical straps, 4 um wide, that run from y = 0.531 to
167.949 um. The rails alternate every 5 um with a 1 um gap between a VSS
strap and the VDD strap east of it, so each rail repeats every 10 um. With x
measured from the die's lower left corner and n from 0 to 29:

====== ================================ ============================
Pin    Strap n                          Supply
====== ================================ ============================
VSS    x = 1.34 + 10n to 5.34 + 10n um  ground
VDD    x = 6.34 + 10n to 10.34 + 10n um 0.7 V at the typical corner
====== ================================ ============================

Below M9 the block has its own mesh (M8 and M7 at a 5.4 um pitch, M6 at
2.7 um, and the lanes' M5 straps), so the chip connects only to the M9
straps.

Sign-off fed the block at pads on these straps, one every 40 um for each rail
in both directions, and held each pad at the supply voltage. A pad was taken
as three points along its strap, at y - 7, y and y + 7 um.

====== ========================== ========================= =====
Rail   Pad x (um)                 Pad y (um)                Pads
====== ========================== ========================= =====
VDD    7.14 + 40i, i = 0 to 7     25.32 + 40j, j = 0 to 3   32
VSS    24.54 + 40i, i = 0 to 6    25.32 + 40j, j = 0 to 3   28
====== ========================== ========================= =====

A VDD pad therefore lands on strap 4i and a VSS pad on strap 4i + 2, each
0.8 um inside the strap's edge beside the gap. The chip's grid must reach
the straps at these points at least, and each copy must keep the same
offset to the chip's pad grid. No VSS pad lies east of x = 264.54 um (the
next would be outside the die), so VSS reaches the accumulator memory in the
east column over about 32 um of strap. That memory was the worst VSS point
in top-ir-1.

The static drop limit of 3% a rail is shared between the levels, because
their drops add. Both analyses ran at the typical corner with the power of
the workload bench at 1.1 GHz, 159.9 mW for the whole block (release-1). The
top counted each lane at its own 19.1 mW and the memories at 6 mW for each
256x64, 4 mW for the 128x64 and 2 mW for each 32x46.

=============== ======== ============================ =============================
Level           Share    Used (release-1)             Fed at
=============== ======== ============================ =============================
``txeq_lane``   0.5%     0.47% on VSS, 0.42% on VDD   its own M5 strap pins
``txeq``        2.5%     1.47% on VSS, 1.41% on VDD   the pads above
=============== ======== ============================ =============================

The block thus uses at most 1.94% on VSS and 1.83% on VDD. The pads were
ideal sources, so the drop in the chip's grid, bumps and package up to the
pads comes on top of these figures.

Clocks
------

``core_clk`` comes from the transmit PLL (DAC rate / 120), each ``dac_clkN``
from DAC lane N, and ``mon_clk`` from the loopback monitor's converter. The
block treats the DAC clocks and ``mon_clk`` as asynchronous to everything.
``scan_clk`` comes from the tester and clocks every register in shift mode.

The port budgets of ``core_clk`` and ``mon_clk`` are taken against the clock
as it reaches the block's registers, not at the pin. The chip should
therefore bring each edge to our pin one mean insertion delay before it
reaches its own registers on the same interface, so that both sides clock
together. Any difference comes out of the port budgets. The insertion delays
from each clock pin, measured on the routed block with its extracted wires
(``make clock-insertion-txeq`` on the patched top, release-1.5, the same
as release 1.4's), are in ps:

============ ============================= ======== ====== ======== ======== ====== ========
Clock pin    Sinks                         SS                         FF
------------ ----------------------------- ------------------------ ------------------------
\                                          earliest mean   latest   earliest mean   latest
============ ============================= ======== ====== ======== ======== ====== ========
core_clk     9,031 registers, 4 lanes      378.7    423.7  470.5    228.9    260.0  297.0
dac_clkN     lane N's DAC registers        191.6    201.3  212.4    113.7    119.3  125.7
mon_clk      652 registers                 206.2    228.3  250.5    125.5    138.4  151.3
============ ============================= ======== ====== ======== ======== ====== ========

Earliest is the early arrival at the first sink and latest the late arrival
at the last, both with the 5% OCV derates of the constraints. Mean is the
midpoint between early and late, averaged over the top's own registers or,
for a DAC clock, over the lane's. For ``core_clk`` and ``mon_clk`` it is the
time that the port budgets are taken against. The DAC row gives the extremes
over the four lanes, whose means differ by 1.3 ps. A lane counts at its
clock pin's arrival plus the clock tree path of the
lane's timing view at the same corner, so the lanes' part rests on that
view. The memories' clock pins are scheduled early on purpose and are left
out of the ``core_clk`` row. They are reached in 322.6 to 409.1 ps at SS and
201.9 to 254.1 ps at FF. The top's spare flops are not clocked and are not
counted, while the lanes' are counted with their lanes.

The constraints of both levels take 30 ps of setup and 10 ps of hold
uncertainty on every clock in both modes. The jitter of the chip's clocks at
our pins must stay within these. Skew between the chip's registers and ours
is not part of them and must fit the port budgets.

Each ``dac_clkN`` runs at the frequency of ``core_clk`` with a phase that
nothing controls. Lane N's DAC FIFO takes the crossing with Gray pointers and
two-flop synchronizers, so the chip need not align ``dac_clkN`` to
``core_clk`` or to the other DAC clocks, and should not balance their trees
against each other. In its own timing it treats each DAC clock as
asynchronous to every other clock. The DAC ports leave from registers on the
lane's DAC tree and are timed against the ``dac_clkN`` pin itself, never
against ``core_clk``. The latest of them leaves 347.3 ps after the edge at
the pin at SS, of the 379 ps allowed (909 - 500 - 30, release-1.1). The
converter's setup, the route of ``dac_clkN`` from the converter to our pin
and the route of the data back must add to at most 500 ps. Their hold budget
is 0, so the two routes alone must cover the converter's hold time.

Resets
------

Every reset is synchronized in its own domain and acts synchronously, so the
chip must hold each reset low for at least four rising edges of a running
clock of its domain. A reset released while its clock is stopped has not
taken effect: start the clock first, then apply the reset. At power-up the
recommended order is all clocks running, all resets low for at least four
edges of the slowest clock, then release in any order. After ``core_rst_n``
rises, the first beat on ``smp_*`` is taken on the fifth ``core_clk`` edge.
After a DAC reset a lane keeps frames again, and after ``mon_rst_n`` the
loopback FIFO is ready again, within the edges that the interface document
gives (Clocks and resets, FIFO clearing).

A DAC lane that is reset together with its ``dac_rst_nN`` can take the first
``dac_valid`` word as the first kept word of a frame: the block writes only
whole frames into its DAC FIFO, and starts after a clear at a frame boundary.
A DAC reset clears the port without completing a frame that it has begun, so
the converter must be reset with ``dac_rst_nN``. A DAC lane whose DAC side
keeps running through a core reset alone keeps its framing, because the port
completes a frame that the clear cuts with zero words. The converter must
ignore ``dac_valid`` while it is itself in reset, because a DAC clock that
restarts can carry up to two old words before the block's synchronizers see
the reset.

Ports
-----

Sign-off held the block to the budgets below, which the constraints of each
mode set. A budget on ``core_clk`` or ``mon_clk`` is taken against the
clock at the register nearest the mean of the clock table, and a DAC budget
against ``dac_clkN`` at the pin. An input delay is when the chip's data
arrives after the edge. An output delay is what the chip's side needs
before the next edge, and its minimum is how long before the edge the output
may change. Times are in ps.

Functional mode:

============== =========================================== ====== ============ ===== ===== =====================
Interface      Ports                                       Dir    Clock        Max   Min   Drive or load
============== =========================================== ====== ============ ===== ===== =====================
Sample input   ``smp_data[63:0]``, ``smp_start``,          in     ``core_clk`` 410   0     ``BUFx2_ASAP7_75t_L``
               ``smp_valid``
Status         ``sts_data[31:0]``, ``sts_valid``           out    ``core_clk`` 320   0     10 fF
Loopback       ``lb_data[31:0]``, ``lb_valid``             in     ``mon_clk``  910   0     ``BUFx2_ASAP7_75t_L``
DAC port N     ``dac_dataN[15:0]``, ``dac_validN``         out    ``dac_clkN`` 500   0     10 fF
Resets         ``core_rst_n``, ``dac_rst_n0`` to           in     none         909   none  ``BUFx2_ASAP7_75t_L``
               ``dac_rst_n3``, ``mon_rst_n``
Scan           ``scan_in[39:0]``                           in     none         909   none  ``BUFx2_ASAP7_75t_L``
\              ``scan_out[39:0]``                          out    none         909   none  10 fF
\              ``scan_mode``, ``scan_en``                  in     held at 0    \     \     none
Clocks         ``core_clk``, ``dac_clk0`` to               clock  \            \     \     ``BUFx4f_ASAP7_75t_L``
               ``dac_clk3``, ``mon_clk``, ``scan_clk``
============== =========================================== ====== ============ ===== ===== =====================

The resets and the scan ports have no clock in this mode. Each is bounded to
909 ps from the pin to its first flop, without clock latency, and has no
hold check, because the resets enter two-flop synchronizers and the scan
ports carry nothing while ``scan_en`` is 0. ``scan_clk`` is held at 0 in this
mode.

Shift mode, against ``scan_clk`` (10 ns) at the register nearest the mean of
the top's registers:

============== =========================================== ====== ===== ===== =====================
Interface      Ports                                       Dir    Max   Min   Drive or load
============== =========================================== ====== ===== ===== =====================
Scan           ``scan_in[39:0]``                           in     4000  0     ``BUFx2_ASAP7_75t_L``
\              ``scan_out[39:0]``                          out    4000  0     10 fF
Sample input   ``smp_*``                                   in     4000  0     ``BUFx2_ASAP7_75t_L``
Status         ``sts_*``                                   out    4000  0     10 fF
Loopback       ``lb_*``                                    in     4000  0     ``BUFx2_ASAP7_75t_L``
DAC ports      ``dac_data*``, ``dac_valid*``               out    4000  0     10 fF
Resets         all six                                     in     10000 none  ``BUFx2_ASAP7_75t_L``
============== =========================================== ====== ===== ===== =====================

Sample bus and packets
----------------------

At full rate the sample bus carries a frame every 16 cycles with no idle
beat, so a packet always takes frame slots, and those slots give no output.
A weight load is 47 beats, three frame slots or 72 output samples a lane.
The chip should schedule loads where the lost output is acceptable, and send
no packet to the adapting copy while it captures reference frames (the 16
frames after an arm), since any other beat aborts that capture.

Loopback monitor
----------------

After arming an epoch in the adapting copy, the chip returns for each of the
next 16 frames of that copy the 32 DAC output samples at the frame's sample
positions, one burst per frame, in order, with a low cycle between bursts.
The bursts must all arrive within ``TIMEOUT`` core cycles of the arm. No
burst may start in the 32 core cycles before an arm, and after an aborted
epoch the monitor must finish that epoch's bursts before the next arm,
because bursts carry no identity. ``CTRL`` must stay unchanged during an
epoch.

Weight distribution
-------------------

The adapting copy exports its new weights as a status ``EXPORT`` message of
92 words. Its payload is exactly the 46 payload beats of a ``WT_LOAD``
packet, so the chip forwards it to the other copies as one packet.

Clock gating and power
----------------------

The block stops the clocks that a copy does not need, by itself and from
its own state, so the chip has nothing to configure for it. A copy with
``CTRL.adapt`` clear (a follower) never starts an epoch, so the window
engine and the weight write-back stay stopped, and so do the clocks of the
accumulator memory and of both capture memories. Each weight memory's write
clock runs only for the words of a ``WT_LOAD`` or of the copy's own
write-back. An adapting copy is in the same state between epochs; during an
epoch each memory's clock runs in the cycles in which it is read or
written, and each unit's while it works. Every clock gate is open in shift
mode (``scan_en`` at 1). The lanes, the weight memories' read clocks, the
sample input, the packet decoder, the registers, the status stream, the
weight writer, the capture, the gradient, the accumulator pipe and the
``mon_clk`` side always run.

A copy that does not adapt should see ``lb_valid`` low. Its loopback input
then loads nothing, and its capture drops nothing.

Sign-off's power check at TT on the routed top (runs release-1.4 and
release-1.5, the latter on the patched top, and release 1.2's from commit
4e9249c) gives:

=========================== ================ ================ ================ ================
Copy                        Release 1.1 (mW) Release 1.2 (mW) Release 1.4 (mW) Release 1.5 (mW)
=========================== ================ ================ ================ ================
adapting (workload run)     159.94           137.11           136.76           136.77
follower (follower run)     157.92           131.37           130.92           130.93
chip, one adapting and 79   12,636           10,515           10,479           10,480
followers
=========================== ================ ================ ================ ================

The figures hold each lane at its own run's 19.0 mW (19.1 mW in release
1.2) and each memory at its typical-only model plus the fixed power that
the specification gives it for IR analysis, so they are estimates. A
follower's figure is 17.1% below release 1.1's. Most of the saving is in
the memories' clock pins, whose models charge about 3 mW for each running
clock whether it is accessed or not (run release-1.2 gives the figures by
group). The spares take 0.002 mW at the top and 0.069 mW in each lane,
almost all of it the lane's 49 spare flops' clock pins.

Scan and test
-------------

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains: lane N uses bits
8N+7 to 8N (bit 8N+7 on its DAC clock), and the top's own logic bits 32 to
39 (bit 39 on ``mon_clk``). In shift mode ``scan_mode`` and ``scan_en`` are
1, and the clock muxes pass ``scan_clk`` to every tree, the lanes' included.
The shift constraints rely on the tester as follows.

=============== ================================ ============================ ========================================
Item            Assumption                       Constraint                   Reason
=============== ================================ ============================ ========================================
Shift rate      ``scan_clk`` at most 100 MHz     period 10 ns, ports at 40%   Shift was timed at this period alone.
                                                 of it
Clock muxes     functional clocks stopped while  ``core_clk``, ``dac_clk0``   The clock muxes are plain logic. A
                the chains shift, ``scan_clk``   to ``dac_clk3`` and          clock that runs while ``scan_mode``
                held low outside shift           ``mon_clk`` at 0 in shift,   changes can leave a runt pulse on a
                                                 ``scan_clk`` at 0 in         tree, and neither mode times the
                                                 functional mode              deselected clock.
=============== ================================ ============================ ========================================

Every other port is timed in shift mode with a hold check at 0 against
``scan_clk``, in the constraints and in the top's sign-off alike, so the
tester holds no input past the edge and strobes no output early.
``scan_clk`` reaches every tree within the skew target, the loopback
registers and the lanes' DAC trees included. Shift repair put 81 delay
cells on the 33 loopback inputs to reach its 10 ps margin, and the outputs
launched from the DAC trees need no cell. In shift mode at FF the loopback
inputs hold by 37.9 ps and the DAC outputs by 20.3 ps in flat timing of
both levels, whose reference mean takes in the lanes' registers, and every
output holds by at least 62.2 ps in the top's own sign-off (run
shift-entries-1).

At the ``scan_clk`` pin these rules shift by the mean of the top's
registers, 422.8 ps at SS and 256.2 ps at FF (release-1.1). A tester that
changes its inputs 1 ns after each rising edge of ``scan_clk`` at the pin
and strobes the outputs 9 ns after that edge meets all of them at both
corners. The insertion delays of ``scan_clk`` in shift mode are in ps:

==================== ======== ====== ======== ======== ====== ========
Tree                 SS                         FF
-------------------- ------------------------ ------------------------
\                    earliest mean   latest   earliest mean   latest
==================== ======== ====== ======== ======== ====== ========
core, with the lanes 377.7    423.2  470.5    228.2    256.3  293.9
DAC, lane 0          424.1    451.3  478.6    244.7    259.7  274.7
DAC, lane 1          416.5    443.2  469.9    242.9    257.9  272.9
DAC, lane 2          407.5    433.7  459.9    241.2    256.2  271.1
DAC, lane 3          414.7    441.3  467.9    248.0    263.5  279.1
mon                  380.2    417.0  454.1    232.8    254.7  276.3
top's registers      377.7    422.8  470.5    228.2    256.2  293.9
==================== ======== ====== ======== ======== ====== ========

Sign-off timed the functional and shift modes only. In a capture cycle
(``scan_mode`` at 1, ``scan_en`` at 0) the first stages of the FIFO
synchronizers and the registers that sample the FIFOs' storage (the lanes'
``u_dac_fifo.u_sync_*.first*`` and ``u_dac_port.dac_data*``, the top's
``u_adapt.u_loop_fifo.u_sync_*.first*`` and ``u_adapt.u_capture.word_*``) take
their D input from a register of another domain. ``scan_clk`` reaches both
within the skew target, but no such path was timed, so patterns must treat
what these flops capture as unknown.

Hand-off views
--------------

``make views`` writes the views of each level into ``build/views/txeq_lane/``
and ``build/views/txeq/``, and ends with ``build/views/MANIFEST.txt``, which
lists every file with its size and checksum.

=========== ==================================================================
View        Contents
=========== ==================================================================
GDS         the layout, the top with its four lanes merged in; the memories'
            cells are empty, because the kit has no layout for them
LEF         the abstract of each level
Liberty     timing models at SS, TT and FF
Verilog     the routed netlists
SPEF        the extracted parasitics
SDC         the constraints of each mode as the timing tool writes them after
            reading ours; they stand alone, without the sign-off helper that
            our constraints source, and each port budget names its reference
            register with ``-reference_pin``
Database    the routed layout databases
=========== ==================================================================
