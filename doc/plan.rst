DUNSMUIR-TXEQ plan
==================

DUNSMUIR-TXEQ pre-equalizes the four DAC drive signals (XI, XQ, YI, YQ) of a
120 GBd dual-polarization coherent transmitter with 132 GS/s DACs. The chip
holds 80 copies of the block and hands each copy every 80th overlap-save
frame. Each copy equalizes its frames in the frequency domain with per-bin
direct and image weights. One copy, chosen by configuration, also adapts the
weights by block LMS from the chip's loopback monitor and exports them on its
status stream, from which the chip loads them into the other 79.

The block is built in ASAP7 at 1.1 GHz as two levels: ``txeq_lane``, a
hardened partition placed four times, and ``txeq``, the top that holds the
partitions, all seven SRAMs and the adaptation logic. Everything seen at the
ports and registers, with the arithmetic, is in the interface document
(``doc/interface.rst``). This page gives the structure, the sizes and the
margins, and how they were derived.

Sizes and rates
---------------

The sizing parameter is ``FFT_POINTS`` (N) in ``txeq_pkg``, 32 as planned and
accepted from 16 to 64. A frame of N samples arrives as N/2 beats of two 8-bit
samples, so a lane takes one frame every N/2 = 16 cycles and returns N - 8 =
24 new samples. That is 1.5 samples a cycle, and 120 GBd at 132 GS/s needs
132 / 1.1 / 1.5 = 80 blocks. Memory depths follow N: the weights need N words
(two pages of N/2) and the accumulators 4N entries. The kit's memories have
the depths for N = 32, so N = 64 would need memories that the kit lacks.

=================== ============ ======= =============================
Level               Cells (plan) Macros  Limit file ceiling
=================== ============ ======= =============================
``txeq_lane`` (x4)  26,000 each  none    52,000
``txeq`` own logic  38,000       7       76,000
=================== ============ ======= =============================

The top's planned size was first 17,000 cells. That estimate took the LMS
gradient, the window constraint, the status queue and the weight writer as
small sequenced units. The first synthesis at full size gave 39,148 cells
for the top's own logic. Synthesized one at a time, the adaptation alone
came to 26,934 cells (the gradient 16,912 with its own transform, the window
engine 5,850), the status queue to 6,087 and the weight writer to 4,381
(unit table in the first-synthesis record in ``runs/``). The seven memories
are all used, so no storage can move out of the flops. The plan therefore
takes 38,000 cells for the top's own logic, and its limit file sets the
ceiling at twice that.

Datapath widths follow from the worst-case magnitude at each point, so no
internal stage saturates. A complex input word has magnitude at most
128 x sqrt(2) = 181, each radix-2 stage at most doubles it, and stage s of
the forward transform therefore fits 10 + s bits a part. The real split
gives bins of at most N x 128 = 4,096 (14 bits). With direct weights below
2 x sqrt(2) and image weights below sqrt(2) in magnitude, the equalized bins
stay under 17,400 (16 bits), the inverse split under 34,800 (17 bits), and the
inverse stages, which halve, never grow. Only the final 8-bit output
saturates.

Clocks, resets and modes
------------------------

========== ========== ======================== =============================
Clock      Period     Source                   Domain
========== ========== ======================== =============================
core_clk   909 ps     transmit PLL, west edge  almost everything
dac_clkN   909 ps     DAC lane N, south edge   lane N's FIFO read side, port
mon_clk    1,818 ps   monitor converter, east  loopback input, FIFO write
scan_clk   10 ns      tester                   every register, shift mode
========== ========== ======================== =============================

The DAC clocks and ``mon_clk`` are asynchronous to ``core_clk`` and to each
other. Each domain has its own active-low reset, synchronized in its domain
by two flops and used as a synchronous reset, because the kit's scan flops
have no asynchronous reset. A reset must therefore be held for four edges of
a running clock, which the integration notes state. The lane synchronizes its
own ``core_rst_n`` and ``dac_rst_n``, and the top waits three more cycles
after its own synchronizer before it accepts a beat, so that no lane is
still in reset when the first frame arrives.

There are two modes. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In
``shift``, both are 1 and a clock mux in each domain passes ``scan_clk``. The
muxes sit at the top (one for ``core_clk``, one in front of each partition
for its DAC clock, one for ``mon_clk``), so a partition's clock pins carry
``scan_clk`` in shift mode. Nothing in the lane reads ``scan_mode``, so it is
not a lane pin. The lanes' datapath loads in every cycle and has no clock
gate. The top gates its memory clocks and the adaptation's units, as the
section on clock gating below describes.

The insertion and skew targets hold in both modes, so in shift mode
``scan_clk`` must reach the registers behind all six muxes within 100 ps of
each other and 600 ps of its pin. The trees behind the muxes differ a lot:
the core tree takes about 375 ps at SS from its mux to the middle of its
registers' span, the ``mon_clk`` tree about 220 ps, and a lane's DAC tree,
from the mux beside the lane's pin, about 155 ps. ``scan_clk`` therefore
enters beside ``core_clk`` on the west edge and goes to the core mux first
and directly. The other five muxes hang on a trunk of ``BUFx12f`` buffers
that runs from the port's buffer past each of them in turn, nearest first,
and each gets ``scan_clk`` through a chain of ``BUFx2`` buffers beside it
that makes up what its tree lacks against the core tree. The trunk runs on
M4 to M7 like the trees, while a branch's buffers stand side by side and
are joined on M2 and M3. Further
along the trunk a mux needs a shorter chain. The tree stage sets each chain's length
by timing, and in release-1.1 it chose:

================== ==================== ==================== ===============
Mux                Tree after the mux,  Needed at the mux    Chain
                   SS (FF)              output, SS (FF)
================== ==================== ==================== ===============
``core_clk``       374.5 ps (238.2)     as built             none
``dac_clk0``       153.7 ps (89.6)      313.5 ps (197.6)     12 buffers
``dac_clk1``       153.7 ps (89.6)      313.5 ps (197.7)     10 buffers
``dac_clk2``       153.7 ps (89.6)      313.5 ps (197.7)     8 buffers
``mon_clk``        218.9 ps (136.7)     248.3 ps (150.6)     2 buffers
``dac_clk3``       153.7 ps (89.6)      313.5 ps (197.7)     6 buffers
================== ==================== ==================== ===============

A buffer of the chain adds about 20 ps at SS, so a mux lands within 14 ps
of its need there. Since the release 1.2 candidate, each DAC chain then
grows until it is no earlier than its need at FF, because the DAC ports'
hold in shift mode is taken against the core registers' mean (16, 14, 12
and 9 buffers there, 38 to 53 ps late at SS). The chains are all cells, which speed up more from SS
to FF than the core tree's long wires do, so each chain keeps the length
that leaves the smaller error at the two corners (up to 9 ps early at FF).
The scan clock's insertion is then the core tree's, about 470 ps at SS. The
functional trees are untouched, because ``scan_clk`` reaches only the muxes'
``scan_clk`` inputs.

Crossings all go through wrappers: the DAC FIFO in each lane (core to DAC
clock), the loopback FIFO at the top (monitor to core clock), and two-flop
synchronizers for resets and for the FIFOs' clear handshake. Each FIFO is
cleared as a whole when either side is reset, through a request and
acknowledge in each direction, so that no stale word leaves it, even when
the far clock is stopped during the reset. The one corner that needs the
stopped clock itself (up to two words already counted by a stopped read
side) is covered by the reset rule, as the interface document explains.

Lane partition
--------------

The lane is a pipeline from its north edge to its south edge, and is placed
in that order.

#. The frame builder checks that a frame is 16 consecutive beats and
   releases only whole frames, with the page, bypass and gain sampled on the
   first beat as tags.
#. The forward transform is a 16-point radix-2 single-path delay feedback
   pipeline (feedback delays of 8, 4, 2 and 1 words), a reorder buffer, and
   the real split. Bins leave in image-pair order (0, 8, 1, 15, 2, 14, ...),
   so both operands of the image term are at hand.
#. The bin equalizer multiplies each bin by its direct weight and adds its
   image bin times the image weight. The weight read is a one-cycle path from
   the lane's address register through the weight memory at the top into the
   lane's multiplier input register.
#. The inverse transform takes each image pair through the inverse real
   split, reorders into bit-reversed order, and runs the 16-point
   decimation-in-time pipeline, which gives natural order.
#. The output stage drops the first 8 samples, saturates to 8 bits and
   writes whole frames into the 16-word DAC FIFO.

Top
---

============= ==================================================================
Unit          Function
============= ==================================================================
sample input  registers ``smp_*``, sends frames to the lanes and the capture
packets       register writes and reads, weight loads, accumulator access
registers     control, step size, timeout, commands, status, errors, counters
capture       16 reference frames and 16 loopback bursts after an arm
shared xform  the lane's forward transform, run over captured frames
LMS           error and gradients per bin, accumulator read-modify-write
window        holds each adapted response to 9 taps at full precision
writer        writes the inactive weight page, owns it until the swap ends
status        read responses, the weight export, events
============= ==================================================================

An epoch is: arm, capture, 64 lane frames of gradient updates (2,048
updates), the window constraint on the eight responses, rounding, the
write of the inactive pages, the export and the page swap.

The LMS target is the reference delayed by 4 samples, half the overlap. A
response that corrects a lag or the sub-converters' skew needs taps on both
sides of its centre, and with the target at tap 0 the window would cut away
the acausal half. With the target at tap 4 the 9 kept taps reach 4 samples
each way, and an adapted block delays its stream by 4 samples. The error
is formed in time at the 24 kept positions, with the first 8 set to zero,
and goes through the shared transform in place of the loopback frame. A
circular delay of the reference's bins would instead compare the last 4
reference samples, wrapped to the front, with loopback samples of the
previous frame, and the model showed that bias raising the centre tap to
about 1.2.

The plan first put the window constraint through the shared transform. That
transform carries 13-bit words, so every epoch would round away the low bits
that the accumulators exist to collect. The constraint is therefore computed
on the accumulators themselves by a small engine with one time-shared
multiplier and 19-bit coefficients (9 taps from 32 bins, then 17 bins from 9
taps, about 600 products a response). The shared transform serves only the
gradient.

Memories
--------

================ ===================== ============================================
Instance         Macro                 Use
================ ===================== ============================================
u_weight_ram0-3  fakeregfile_32x46     lane N's weights, 2 pages of 16 bin words
u_accum_ram      fakeregfile_128x64    accumulators, entry {lane, image, bin}
u_ref_ram        fakeram_256x64        16 frames of 16 ``smp_data`` beats
u_loop_ram       fakeram_256x64        16 loopback bursts, two words an entry
================ ===================== ============================================

Each macro has only the typical Liberty view that the kit ships, so its
timing is an estimate, derated by 10% as a typical-only view. Every macro
input wants 50 ps of hold at every corner.

Floorplan
---------

The die is a row of four partitions along the south edge, with the top's
logic around them. The figures below assume 0.13 um2 per lane cell and are
reset from the first synthesis; the outline is sized from the scan-inserted
netlist with about 5% for the clock tree and repair, since scan flops alone
add about 12% to the plain netlist's area.

================== ===================== ==========================================
Region             Size (um)             Contents
================== ===================== ==========================================
Lane (x4)          55 x 110, 62%         XI, XQ, YI, YQ west to east, behind the DAC
Channels           5                     between partitions, plain
South strip        3 tall                DAC port buffers and clock muxes
West column        22 wide               u_ref_ram (pins east), sample input,
                                         packets, status
East column        22 wide               u_loop_ram, u_accum_ram (pins west),
                                         monitor domain, accumulator pipe
North band         20 tall               u_weight_ramN above lane N's ``wt_*``
                                         pins, writer, shared transform, LMS
================== ===================== ==========================================

That gives about 279 x 133 um for the first plan of 17,000 cells. At the
corrected 38,000 cells the north band grew from 20 to 46 um. The outlines
were frozen at RTL freeze, and each limit file holds its level's area as a
goal:

=============== ====================== ==============
Level           Die (um)               Area (um2)
=============== ====================== ==============
``txeq_lane``   59.832 x 118.800       7,108
``txeq``        301.104 x 168.480      50,730
=============== ====================== ==============

Partitions are 2:1 rectangles standing on
their short side, so that the lane's data flow runs north to south. Macros
are placed in R0 or MY. Partition pins sit on M5 on the north and south
edges, and top signals cross partitions on M6 and M7.

The top's signal pins stay where release 1.2 put them, so that a chip that
takes a new release keeps its routing to the block. From release 1.4 the
floorplan places each pin from ``flow/txeq/pins.tsv``, which
``scripts/pin_places.py`` wrote from release 1.2's final DEF, and
``make check-pins-txeq`` compares the final DEF with it. Left to the pin
placer, the netlist with release 1.3's register moved 198 of the 295 pins,
the loopback inputs by up to 21.5 um.

Power grid
----------

Partitions route signals on M1 to M5 and have their grid on M1, M2 and M5,
with the M5 straps as pins. The top adds M6 and M7 where it needs them and a
mesh on M8 and M9. The chip feeds the block at pad-sized areas on the M9
straps, at a 40 um pitch for each rail, and sign-off takes these as the
power sources. The 3% static drop limit is split as 0.5% in a partition and
2.5% at the top, because a partition fed over its M5 straps drops little
(about 0.2% by the kit's measured case), while the top carries the macros'
24 mW and the bump spacing.

Clock gating
------------

The chip runs 80 copies of the block, and 79 of them never adapt. Release
1.1 clocked every register and memory pin in every cycle, so a follower paid
for the whole adaptation while it only took weights by packet. This release
must bring a follower's power, as sign-off's power check gives it at TT on
the follower run (``tests/cases/follower``), at least 15% below release 1.1's
figure for the same run, without raising the adapting copy's figure on the
workload run (159.9 mW).

Sign-off's figure for the top is the sum of its cells, of each lane's own
sign-off power (19.1 mW) and of each memory's model plus the fixed power
that the limits give the memory for IR analysis (2, 4 and 6 mW, 24 mW in
all). The memories' typical-only models charge 1.345 pJ on each edge of a
clock pin, 2.69 pJ a cycle or 2.96 mW at 1.1 GHz, whether the memory is
accessed or not. There are twelve clock pins (a read and a write clock on
each weight memory and on the accumulator memory, one on each frame memory),
35.5 mW in all. In release 1.1's workload the adaptation's units took
10.6 mW, most of it the internal power of clock pins that load nothing, and
the clock tree 5.7 mW (run power-1 in ``runs/`` gives the breakdown of both
runs). In the follower run the units took 8.7 mW, and the memories' clock
pins the same 35.5 mW as in the workload.

We gate two kinds of clock, each through the wrapper ``txeq_clk_gate``
around the kit's integrated clock gate (``ICGx1_ASAP7_75t_L``, a latch that
is open while the clock is low and an AND gate). Its enable is sampled while
the clock is low, so a gate passes the rising edge that ends cycle t exactly
when its enable is 1 during t. Every gate takes ``scan_en`` on its test
enable, so in shift mode every gate is open and ``scan_clk`` reaches every
flop of every chain. In capture (``scan_mode`` 1, ``scan_en`` 0) the
functional enables act.

Memory clocks are gated cycle by cycle by the memory's own enable. The gate
sits in the memory's wrapper and takes the very net that drives the macro's
enable pin, so the clock pulses exactly in the cycles in which the macro
reads or writes, and no register or requester can come between the two.
The models do nothing on an edge with their enable low and hold the read
data, so the gate changes nothing that the memory does.

================================ ====================================== ============
Gated pin                        Enable (the macro's own enable pin)    Idle saving
================================ ====================================== ============
``u_weight_ramN`` ``wclk`` (x4)  ``wen_in``, the writer's ``ram_wen``   2.96 mW each
``u_accum_ram`` ``rclk``         ``ren_in``, the pipe's read enable     2.96 mW
``u_accum_ram`` ``wclk``         ``wen_in``, the pipe's write enable    2.96 mW
``u_ref_ram``, ``u_loop_ram``    ``ce_in``, write or read               2.96 mW each
================================ ====================================== ============

The weight memories' read clocks are not gated, because each lane reads its
weights in every cycle. Every access to the accumulators, packet reads and
writes and the window engine's included, goes through the read-modify-write
pipe, so the pipe's two enables cover them all.

The window engine and the write-back are gated as units. A unit's register
may take a new value only on an edge that its gate passes, so the enable
must be 1 in every cycle at whose end any register of the unit would
change. Each enable is therefore the unit's start, its own state not idle,
and every valid bit that the unit holds. A data register that nothing reads
until it is loaded again may keep a stale value. During a core reset every
enable is 1 through the synchronized reset, so every gated register takes
its reset on the same edge as before. Because its own state holds the
enable, a unit that an abort leaves mid-epoch runs on until it is idle,
exactly as it did with a free clock.

=========== ===================== ======== ============================================ ============
Unit        Top table             Flops    Enable                                       Follower,
                                                                                        release 1.1
=========== ===================== ======== ============================================ ============
window      window                1,372    start (gradient done), own state not idle,   1.91 mW
                                           any valid bit, reset
weight out  writer's rounding     295      start (window done), own state not idle,     0.43 mW
                                           any valid bit, reset
=========== ===================== ======== ============================================ ============

The capture, the gradient with the shared transform, and the accumulator
pipe keep their clocks, although the review's plan gated them too. Their
registers are not in one place: the layout put the capture's 339 flops in
the west column beside the reference memory, in the east column beside the
FIFO and in between, the pipe's 306 over 180 um and the gradient's 3,694
over the whole width of the die, because each is drawn towards the memories
and units that it talks to. A gate for such a unit heads a tree of 240 to
285 ps, against about 120 ps for the window's and the write-back's, and
none of the four layouts tried at the tree stage could balance those trees
against the free registers (run gating-1 gives the figures): the gates hung
on the tree landed their registers 29 to 58 ps late and the tree stage
needed 6,884 hold cells against 2,733 in release 1.1. Their RTL was
therefore taken back to release 1.1's, and the saving of the memories and
the two compact units clears the 15% on its own.

The FIFO (both sides), the capture, the gradient, the pipe and the other
units keep their clocks:

================================ ======== =====================================
Group                            Flops    Why it runs
================================ ======== =====================================
gradient and shared transform    3,694    tree would not balance behind a gate
status                           1,424    read responses and events
weight writer                    984      loads, swaps and the page
loopback FIFO and framer         681      every word and clear, both clocks
sample input, packet decoder     416      every beat
capture, accumulator pipe        645      tree would not balance behind a gate
registers, sequencer, resets     about    configuration, epoch phase and
                                 150      events
================================ ======== =====================================

In a follower (``CTRL.adapt`` clear) no arm is accepted, so the epoch stays
idle and the two unit gates and the frame and accumulator memories' gates
stay closed. Its weight memories' write clocks pulse only for the words of a
``WT_LOAD``. An adapting copy between epochs is in the same state. The
``mon_clk`` side keeps running in a follower. With ``lb_valid`` low, as the
integration notes ask of a copy that does not adapt, its framer and the
FIFO's write side load nothing, and they took 0.5 mW in the workload.
Stopping them would need ``CTRL.adapt`` in the monitor domain, a new
crossing for less than half a percent of the block's power, so there is no
new crossing.

Gates in the layout
~~~~~~~~~~~~~~~~~~~

A memory's gate stands beside its clock pin, where the memory's own clock
buffer stood, and is hung on the register tree in the same way, so that the
pin keeps its scheduled offset. A weight memory has a buffer for its read
clock and a gate for its write clock, each hung for the same offset. The
RTL's gate is the kit's smallest (``ICGx1``), which takes 144 ps at SS to
drive a memory's clock pin, so the tree stage gives every gate the
strongest (``ICGx8DC``, 34 ps).

A unit's gate moves to the middle of its registers, and the tree builder
builds a tree from its output as from each clock mux. Once the trees stand,
the gate's clock input is fed by a buffer beside it from the tree net that
brings the mean arrival of its registers nearest the mean of the free
registers, never more than 8 ps later, as the memories are hung. The
buffer keeps the long wire to the gate off the tree net. The window's and
the write-back's trees take about 115 ps, so their gates hang about
150 ps above the registers, on the tree's third and fourth levels.

The kit's Liberty gives the gate's enable a setup and a hold check against
its clock pin (39 ps of setup at SS), which both sign-off and the flow time
as ordinary checks. A unit gate's clock is about 150 ps early, and the
enable's launch and the gate's clock part at the core mux, so 5% OCV takes
about 30 ps. The enable has about 909 - 30 - 150 - 39 - 30 (OCV) - 50
(clock to output) = 610 ps for about 150 ps of logic. A memory gate's clock is about 35 ps
ahead of the memory's pin, and its enable is the memory's own, which had
over 600 ps to spare at the pin in release 1.1. Hold on the enables at FF
is easy, because their registers are clocked later than the gates.

OpenSTA passes no rising edge through the kit's gate while its test pin is
held at 1, so a shift-mode session that holds ``scan_en`` at the port would
leave every gated register untimed. Sign-off times them in shift mode, and
its shift report must show paths that end on gated flops. The flow's own
shift sessions and our clock, flat timing and path class scripts read the
same shift constraints, and then hold the scan enable at the flops' SE pins
and the partitions' ``scan_en`` pins in place of the port. The gates' test
pins, which carry 1 in shift mode, are left free, so the timer passes the
clock through them.

Expected saving
~~~~~~~~~~~~~~~

In a follower the eight gated memory pins save 8 x 2.96 = 23.7 mW, which
alone is 14.98% of release 1.1's follower (157.92 mW at TT). The window's
and the write-back's idle flops save most of their 2.34 mW, and their
trees' buffers, about 0.4 mW of the tree's 5.7 mW, stop too. That is about
26.3 mW or 16.7%, against the 15% (23.7 mW) that the release must reach.
The memory pins give most of it, so the figure rests on the memories'
typical-only models and is an estimate. An adapting copy saves the same
between epochs and most of the memory figure during one, since its
memories are idle in most cycles.

Timing budget
-------------

At 909 ps, less 30 ps of setup uncertainty and 5% OCV, a path has about
830 ps at the slow corner.

Weight read
  The macro's clock-to-output is 218 ps, plus 10% as a typical-only view. A
  path across the partition boundary has about 380 ps of clock path on each
  side that the two levels do not share, and 5% OCV on it costs about 38 ps
  of setup and 23 ps of hold, so boundary paths are budgeted at about
  790 ps.

Accumulator loop
  The bypass mux, 32-bit add and saturation must close in one cycle because
  the next cycle may update the same entry.

DAC outputs
  Outputs are timed from the ``dac_clkN`` pin with 500 ps of output delay.
  The top's clock mux and buffer and its port buffer take about 85 ps, and
  5% OCV on the launch path about 19 ps more, so of 909 - 500 - 30 = 379 ps
  the lane gets about 275 ps from its ``dac_clk`` pin to its ``dac_data``
  pins.

Macro clocks
  Every macro clock pin is scheduled early, 57.0 to 93.9 ps at SS in
  release 1.1, for a target of 60 ps. The macros want
  50 ps of hold on every input, while a launching flop gives about 28 ps at
  the fast corner, so each of some 430 write inputs would otherwise need
  three to five hold buffers, which alone would take the top's hold-buffer
  share past 8%. The early clock also gives the weight and accumulator reads
  more time. Further offsets, each within 120 ps, are added only where a
  report shows a path that needs one, and each is listed in the skew
  schedule with its path and both slacks.

The hold cells are counted on the routed levels, at the top also after
the tree's repair in a build without the memory offsets, which shows what
the offsets save. A hold cell is a buffer that hold repair inserted, and
repair names each one ``hold`` and a number (``hold10000``). The checks of
both levels tell hold cells by that name and never by their cell, because
the same ``BUFx2`` and ``BUFx4`` also come from the other buffering steps.
A hold cell that setup repair later resized keeps its name and still
counts. The lane's standard-cell area is that of all its cells but fill,
tap cells included. The top's is that of its own cells, without the lanes,
the memories, tap cells, fill and decaps, so the lanes' hold cells count
only in the lane.

.. include:: hold_share.rst

Scan
----

Each lane has eight chains, seven on ``core_clk`` and one on ``dac_clk``; the
top has seven on ``core_clk`` and one on ``mon_clk``. No chain crosses a clock
domain or ends on a synchronizer's first stage. Lane N's chains use
``scan_in[8N+7:8N]``, the top's own ``scan_in[39:32]``.

Spare cells
-----------

From release 1.4 both levels carry groups of spare cells, so that a late
logic fix can be made by changing metal and vias only. A fix takes cells
from the groups next to the logic that it changes, cuts their inputs from
the tie cells, wires them in and leaves every base layer as it was.

Group contents
~~~~~~~~~~~~~~

We sized one group for the fixes that a late change most often needs, and
worked each of them through:

- A decode term of up to four address or state bits: two ``NAND2`` and one
  ``NOR2`` make a four-input AND, and ``AND2`` and ``OR2`` serve where the
  polarity must not change.
- An inverted enable or a swapped polarity: an inverter.
- A select between two values: ``AOI22`` with an inverter makes a 2:1 mux,
  and ``OAI21`` holds a value unless a clear comes.
- A compare, a parity bit or a conditional inversion: ``XOR2``.
- A long wire or a heavy load: ``BUFx4f``, and ``BUFx2`` for a short net or
  a small hold delay.
- A new register with scan: one scan flop, a gate in front of D for its
  synchronous reset and its load enable, and an inverter where a Q is
  needed, since the kit's scan flop has only QN. A sticky flag with a
  clear and a read-back takes about two AND or OR gates and three
  inverters, so a new register draws on two neighbouring groups.

==================== ======= ==============================================
Cell                 Per     Why this cell
                     group
==================== ======= ==============================================
``NAND2x1``          2       decode terms, inverting
``NOR2x1``           2       decode terms, inverting
``AND2x2``           1       non-inverting AND, the kit's smallest without
                             thin transistors
``OR2x2``            1       non-inverting OR, as ``AND2x2``
``AOI22x1``          1       AND-OR with an inverter for a mux
``OAI21x1``          1       hold-unless-clear and enable terms
``XOR2x1``           1       compare, parity, conditional inversion
``INVx2``            2       inverted enables, Q from a spare flop's QN
``BUFx2``            1       short nets, hold delay
``BUFx4f``           1       long wires across a partition or the band
``SDFHx1``           1       one new register, the function's own scan flop
``TIEHIx1``          1       holds the inputs of the NAND, AND and
                             complex gates (fanout 13)
``TIELOx1``          1       holds the other inputs and the flop's D, SE
                             and SI (fanout 15), and at the top its clock
                             pin too (16)
==================== ======= ==============================================

Every cell is LVT, the faster of the two flavors that repair uses here,
because a late fix often lands on a path with little slack, and the tie
cells are the function's own LVT ties. The gates are x1 or larger, since
the flow keeps off the kit's thin cells (the ``xp`` sizes) whose pins crowd
M1, and x1 is the size that synthesis and repair use most (release 1.2's
lane holds 331 ``NAND2x1`` and 397 ``NOR2x1``, and no thinner ones). A
group is 16 cells, 1.720 um2 of cell area and 6.372 um of row.

Share and pattern
~~~~~~~~~~~~~~~~~

The groups take about 2% of each level's standard-cell area. Release 1.2's
routed levels had 4,252 um2 of standard cells in the lane and 7,682 um2 of
the top's own, without fill and taps. At 2% that is 85 and 154 um2, or 49
and 89 groups.

The groups stand on a diamond lattice over the core: centres two pitches
apart along x, rows of centres one pitch apart and shifted by one pitch
every other row. Every point of the plane then lies within one pitch of a
centre, counted in x plus y, which is how a fix's wire runs. A lattice
point where there is no row (in a partition, a memory, its halo or a
channel) moves to the nearest row piece within one pitch that can hold a
whole group, and is dropped if there is none or if it lands within one
pitch of a group already placed. A group is then added wherever a point of
a row is still farther than the fill distance from every group, which
happens at the ends of rows and in the top's narrow strips. The pitch is
the largest, found by bisection, at which the lattice and the added
groups come to the level's count.

=============== ======== ============ ======== ======= =========== ==========
Level           Target   Pitch        Lattice  Added   Groups      Distance
                groups                                             limit
=============== ======== ============ ======== ======= =========== ==========
``txeq_lane``   49       10.68 um     43       6       49 (784     12 um
                                                       cells)
``txeq``        89       14.96 um     83       20      103 (1,648  16 um
                                                       cells)
=============== ======== ============ ======== ======= =========== ==========

The fill distance is 11 um in the lane and 15 um at the top, and the check
holds every function cell to 1 um more, for the small moves of
legalization. Both are inside the aim of 25 um. The top ends above its
target: its rows are split among the north band, the rows beside the
weight memories, the two columns and the 3 um south strip, and 89 groups
cannot bring all of them within 15 um, so the top's spares take about
2.3% of its area (177.2 um2 against release 1.2's 7,682 um2). A fifth of
the top's groups (20) stand in the south strip, which holds little logic
but runs along the lanes' DAC ports. The chip holds 4 x 784 + 1,648 =
4,784 spare cells, 299 of them flops.

Insertion and placement
~~~~~~~~~~~~~~~~~~~~~~~

The groups are inserted in each level's placement stage, after global
placement, scan stitching, design repair and tie repair, and before the
detailed placement that ends the stage. The rows come from the database,
and the floorplan leaves no row in a channel, a keep-out or a memory halo,
so no group can land there. Each cell is named ``spare_NNN_KIND`` (group
and kind, such as ``spare_017_nand20``), and every later script finds the
spares by that name and never by coordinates. Detailed placement
legalizes them with the function's cells, and they are then fixed, so that
no later step moves them. Legalization spreads a group over up to three
rows, about 7 x 2 um at most.

Connection
~~~~~~~~~~

Each group ties its own inputs: ``TIEHIx1`` holds both inputs of each
``NAND2`` and the ``AND2`` and every input of ``AOI22`` and ``OAI21``,
13 pins, and ``TIELOx1`` holds the others, 15 pins with the flop's D, SE
and SI. Their nets are ``spare_NNN_hi`` and ``spare_NNN_lo``. Outputs are
left open. Every gate, tie and tie net is ``dont_touch`` from insertion.
Repair warns once for each tie pin that it leaves alone (RSZ-9918), which
is expected.

In the lane a spare flop's clock pin is joined to the ungated clock of the
nearest function register before the tree is built, so the tree builder
takes it as one more sink and balances it with its neighbours: 47 flops
are on ``core_clk`` and 2, near the DAC port, on ``dac_clk``. The lane's
tree came out as before (156.2 ps to the registers' mean at SS, against
157.9 ps in release 1.2). The flops stay free of ``dont_touch`` until their
tree stands, because the tree builder stops at a ``dont_touch`` sink, and
are held from then on.

At the top the same 103 sinks (96 on ``core_clk``, 7 on ``mon_clk``) made
the builder spread its leaves, 271 leaf buffers against 175, and every
register of ``core_clk`` arrived about 90 ps later, 593.7 ps at SS at the
latest. That took ``scan_clk`` to 631 ps in shift mode, over the 600 ps
limit. Clocking only the spare flops with a function register within 8 um
still cost 40 ps. The top's spare flops therefore have their clock pins
tied low with their group's other inputs, and a fix that uses one joins it
to the nearest leaf net of the clock it needs.

Using a spare
~~~~~~~~~~~~~

A fix keeps the names of the spares that it uses, because sign-off's
frozen comparison counts a renamed cell as one removed and one added, and
lists them in a file for the spare check and the spare list to leave out.
``make spare-trial`` shows the method on the routed lane: it wires a spare
inverter in front of the DAC port register nearest the lane's south-east
corner, routes the three nets that changed, and sign-off's frozen
comparison with the released lane finds no cell added, removed, resized or
moved, with ports, base layers, pins, pin order and outline kept, and its
rule deck and LVS trace pass. A metal-only change gives a spare flop what
a function register has:

- Clock: in a lane already there, on a balanced leaf. At the top, and for
  a register on another clock in a lane, the fix joins the clock pin to
  the nearest leaf net of that clock, at most a few um away at the
  pattern's spacing. The flop then arrives with that leaf's registers,
  later by the new wire, and the fix checks hold at FF on its D and Q
  paths. Each lane has only 2 spare flops on its
  DAC clock, so a counter there would take flops from core-clock groups
  and move their clock pins.
- Reset value: this design resets synchronously, so the fix puts a spare
  ``AND2`` in front of D with the nearest synchronized reset net for a
  reset to 0, or an ``OR2`` with an inverted reset for a reset to 1.
- Scan position: the fix cuts the chain between two neighbouring chain
  flops of the same clock, joins the upstream flop's QN to the spare's SI
  and the spare's QN to the downstream SI, and moves the spare's SE from
  the tie to a neighbour's scan enable net that has room under the flow's
  24 loads. The chain grows by one flop and one inversion, so the test
  patterns are written again, as after any change, and the new SI hop is
  checked for hold at FF in shift mode, with a spare ``BUFx2`` if it needs
  delay.

A polarity fix at a DAC port goes in front of the port register, since
the lane's ``dac_valid`` and ``dac_data`` leave their registers with less
than 20 ps of setup to spare. A fix that needs a new partition pin is not
metal-only at the top, because the lane's abstract and timing views
change, and lies outside this plan.

The price of the spares is their leakage and, in the lanes, the spare
flops' clock pins, which toggle in every cycle. The power check gives the
spares' own share at both levels, and their figures stand inside the
ceilings of both kinds of copy. The clock checks judge insertion and skew
with the lanes' spare flops among the sinks.

How the checks see them
~~~~~~~~~~~~~~~~~~~~~~~

- Equivalence and the RTL comparison: the spares drive no register and no
  output, so no compare point reaches them. Sign-off's structure check
  fails an undriven spare clock pin.
- LVS: the spares are the kit's cells, traced like any other.
- Power: sign-off's power counts them with the function, and the power
  groups give their share apart.
- Cell ceiling: sign-off counts the synthesis netlist, which holds no
  spare. Our own cell counts and the utilization give the function and the
  spares apart, and the partitions' 62% is the function's share.
- Floorplan, hold-cell share and SLVT share: judged on the function's
  cells, with the spare area printed apart.
- Scan: the spare flops are on no chain, so the chain checks and the scan
  shift simulation leave them out by name and count them.
- Hand-off: ``make views`` writes each level's spare list (instance, cell,
  x and y in um, and a flop's clock net), and the top's list also holds
  the lanes' spares under ``u_laneN/``, as the top sees them.

``scripts/check_spares.py`` reads each level's final DEF and holds its
spares to this part: the count of each kind, complete groups, the
distance limit, tied inputs, open outputs, the flops' clocks and fixed
placement on rows outside every halo and channel. It is seen to fail on
planted faults (a spare input on a function net, a missing group, a spare
left unfixed, a spare output on a function net).

Release 1.3: FIFO drop counters
-------------------------------

This part describes release 1.3 as it was built, from commit e29c571.
Since release 1.4 the RTL of record holds the change, both levels are laid
out from it, and make no longer runs the engineering change below, its
sign-off configuration or its checks.

Release 1.3 adds the read-only register ``FIFO_DROPS`` at 0x08, which counts
each lane's DAC FIFO drops in a byte of its own (interface document,
Registers). It is made as an engineering change on release 1.2's routed top,
so the frozen design stays as it is and make still builds it first. The RTL
change is the patch ``eco/fifo_drops/rtl.patch``, which make applies to a
copy in ``build/eco/fifo_drops/src``. The lanes do not change.

The patch changes the register block and its read path at the top:

================ ===========================================================
Module           Change
================ ===========================================================
txeq_ctl_pkg     ``REG_FIFO_DROPS`` = 0x08, the last register address
txeq_pkt_dec     a write strobe ``drops_clear`` for 0x08, read strobe and
                 header error for the new address, read address bit 3
txeq_regs        four 8-bit saturating counters, and 0x08 in the read mux
txeq_status      read address bit 3 in the ``REG_RD`` header
txeq             the new strobe and the wider read address
================ ===========================================================

It was written so that as few registers as possible change their next
state. ``reg_wr_valid`` still covers only 0x00 to 0x07, so no configuration
register's write decode moves. Against release 1.2 the next state of 134
registers changes: ``u_pkt_dec.reg_rd_valid`` and ``u_pkt_dec.hdr_err``,
which now accept 0x08, the 128 bits ``u_status.queue_data[0..3][31:0]``,
which take the read data, and ``u_status.queue_field[0..3][3]``, which take
address bit 3. There are 34 new registers: ``u_regs.fifo_drops[31:0]``,
``u_pkt_dec.drops_clear`` and ``u_pkt_dec.reg_rd_addr[3]``.

No tool computes a functional patch, so the ECO stage finds it by query.
The patched RTL is synthesized with the released top's script and settings.
Both netlists are then simulated on the same 8,192 random patterns at their
registers, ports and macro outputs (``scripts/eco_cones.py``), which keep
their names. An endpoint whose value differs has changed. A difference that
shows on too few patterns (a header decode that needs 27 bits to agree) is
found by an equivalence check of the two netlists, which names the points
that differ. Each changed or new endpoint takes the patched netlist's cone.
Inside it, a net that behaves like a net of the released netlist that the
routed database still holds is reused, so that only new gates are copied.
The cones of the points that only the equivalence check saw are copied
whole, since a net there can agree with an old one on every pattern and
still differ. The gates that fed only the cut-off cones are removed.

On release 1.2's database the patch copies 622 gates and the 34 registers
and removes 440 gates. A copied gate that many new gates would read
(more than eight) is copied rather than reused, so that the new gates get
drivers of their own and the released nets keep the loads they were sized
for. The new registers are placed in the register block's region, where
``u_regs``, ``u_pkt_dec`` and ``u_status`` sit in the north band (x 128 to
233 um, y 124 to 168 um). The rows there are closed with fill, so the fill
is taken out first and put back in the finish step. Each new cell starts at
the centre of the drivers of its inputs and the loads of its outputs. An
input that a released net feeds then moves to the copy of that net, behind
its buffers, whose driver stands nearest, and the cell starts again from
there. The cells are legalized with every start cell locked. The cones also
reach the accumulator read data of ``u_adapt.u_acc_pipe`` in the east
column, which arrives in the north band through buffers near x 275 um.

A new register hangs on the clock leaf and scan enable net of the nearest
register of its own ungated clock in the patched netlist that has room: a
leaf takes at most eight new sinks, and an enable net stays within the
flow's 24 loads. The core tree gains 34 sinks and no buffer. The new
registers are scan flops from the start and join the top chain of the
nearest of those registers, just ahead of it, in nearest-neighbour order.
That chain grows by 34 flops to about 1,320 (the others hold about 1,285),
which adds an even number of inversions, and no chain end moves.

Timing repair then runs in both modes with every start cell and every net
that touches no patch cell held, so that only the patch's own nets get
buffers and only its cells change size. The repair may neither move a cell,
nor change the clock tree, nor copy a register, and a start cell that it
shifts aside for a buffer is put back and the new cells legalized around it.
The critical path is the status queue's write, from ``u_status.head`` to
``queue_data``, which had 29 ps at SS in release 1.2 and now ends in new
gates.

The ECO starts from release 1.2's final top (``build/pnr/txeq/final.def``),
which its sign-off configuration (``signoff/txeq_fifo_drops.toml``) names as
the start of its frozen comparison. The comparison keeps the ports, pins,
pin order, outline, placement and clock tree, and its except list holds
the removed gates and the new registers by name, written from the patch
run. The first full pass of the patch on release 1.2's database added 957
cells (with the repair's buffers), removed 440, moved none and rerouted
2,371 nets. The goals are set from it with room for the repair: at most
1,100 cells added, no cell moved and at most 2,700 nets rerouted.

The sign-off configuration runs the bench, gate simulation, coverage and
mutants on the patched RTL. Its bench list is release 1.2's, with the
release 1.3 vectors for ``packets`` and with ``fifo_drops`` at seed 7 in
the place of ``clocks`` at seed 7. Its mutants are drawn from the four
modules that the patch changes (``txeq``, ``txeq_pkt_dec``, ``txeq_regs``
and ``txeq_status``). The seven other modules that the top elaborates are
kept out of the draw, because their source is release 1.2's and its own
sign-off draws there. Every own check of the released top also runs on the
patched one, and the hand-off views are written from it.

Release 1.5: read-only writes flagged
-------------------------------------

Release 1.5 flags a register write to a read-only register: a ``REG_WR``
to ``ID``, ``STATUS`` or ``EPOCHS`` changes nothing and sets ``ERRORS``
bit 9 (``RO_WRITE``), and ``ID`` bits 7:0 read 0x02 (interface document,
Registers). The RTL of record holds the change, and the patch
``eco/ro_write/rtl.patch`` (``rtl/txeq_regs.sv`` only) keeps it apart.
The change is made on release 1.4's routed top with its spare cells,
changing metal and vias only. The lanes are release 1.4's.

How make builds it
~~~~~~~~~~~~~~~~~~

``make signoff`` signs off release 1.4's lane again and the patched top
under ``signoff/txeq_ro_write.toml``, and runs the own checks, flat
timing, path classes and power on the patched top, which is release 1.5's
database. Release 1.4's top is built only as the change's start, and
``make check-released-defs`` holds it and the lane to release 1.4's final
DEFs, which release 1.4's record signed off.

``eco/ro_write/eco.mk`` copies ``rtl/`` to ``build/release-1.4/rtl`` and
takes the patch back off the copy. Synthesis builds release 1.4's top from
the copy into ``build/synth/txeq`` and the top of record from ``rtl/`` into
``build/synth/txeq_ro_write``. The lane's files are the same in both.
Release 1.4's lane and top are then laid out as before, and
``make check-released-defs`` holds their final DEFs to release 1.4's, byte
for byte. The metal-only stage runs on a copy of release 1.4's final top
in ``build/pnr/txeq-ro-write`` in four steps:

1. ``patch`` (``flow/txeq/ro_write.tcl`` with ``eco/ro_write/patch.tcl``)
   finds the spare groups, makes the connections below, removes the wires
   of every net whose pins changed, and writes the patched DEF, the list of
   those nets and the list of used spares.
2. ``scripts/held_nets.py scratch`` writes a scratch DEF in which every
   other net is a special net that keeps its wires and vias shape for
   shape. The router never moves a special net's shapes, and it moves a
   regular neighbour's wires if they stand in its way. A special net has
   no routing rule, so the shapes of the clock nets with the tree's rule
   (48 nm of spacing on M4 and M5 against the default 24 nm) are widened
   by the difference. Without that the change's nets ran 24 nm from a
   clock branch for 14 um and made it about 4 ps slower.
3. ``route`` routes the changed nets in the scratch DEF, globally and in
   detail, on M2 to M5 with M1 for pin access. The step fails on any
   violation of the router's last pass that involves a changed net. The
   widened shapes clash with their neighbours, which the router reports
   too and which says nothing about the routes, since the final DEF keeps
   the shapes at their own size.
4. ``scripts/held_nets.py splice`` puts their routes into the patched DEF,
   which keeps every other net's wiring as release 1.4 left it, fails if a
   changed net of two pins or more has no route, and then checks that no
   changed net comes closer to a rule net than the rule's spacing.
   ``finish`` reads that DEF, extracts it and reports timing. The GDS is
   streamed from it as for the released top.

The change
~~~~~~~~~~

Release 1.4's netlist already holds a register for ``ERRORS`` bit 9
(``u_regs.errors[9]``). The bit had no set source, but synthesis keeps
every RTL register by name, so the register stands with its write-1 clear,
its reset and its read-back into the status queue, and bit 9 has read 0
because nothing set it. The change therefore needs no spare flop: it adds
a set term in front of that register's D, cuts off the ``EPOCHS`` load,
and changes the read data of bits 1:0 when ``ID`` is read. The kit's scan
flop gives QN only, so a flop's output net carries the inverse of its
value.

=================================== =============================================================
Function                            Netlist change (release 1.4's names)
=================================== =============================================================
Set of bit 9                        D of ``u_regs.errors[9]`` moves from ``_16846_`` to
                                    ``eco_ro_write_errors9_next``, driven by an ``OAI21``:
                                    D = old D or (write valid and core out of reset and the
                                    address is 0, 5 or 7). The address test is
                                    (a0 = a2) and (a0 or not a1), from the QN nets of
                                    ``u_pkt_dec.reg_wr_addr[2:0]`` (``_09254_``, ``_09255_``,
                                    ``_09256_``) through one ``XOR2``, two ``NOR2`` and an
                                    inverter, then a ``NAND2`` with the core reset net
                                    ``net3396`` that the bit's own D gate reads. The write valid
                                    comes from ``u_pkt_dec.reg_wr_valid``'s QN (``_09526_``),
                                    the old D through an inverter.
``EPOCHS`` load off                 input A of ``_42376_``, the ``AND3`` that decodes a write to
                                    0x07 for both counters, moves from ``_12684_`` (address bits
                                    0 and 1) to the group's low tie, so the load never fires
``ID`` bits 1:0 = 10                the read of ``ID`` is decoded from the QN nets of
                                    ``u_pkt_dec.reg_rd_addr[3:0]`` (``_00296_`` to ``_00299_``)
                                    by two ``NAND2`` and a ``NOR2``. ``rebuffer4280`` and
                                    ``rebuffer16586``, which drive the inverted read data
                                    bits 0 and 1 to the queue's four entries (``net4280``,
                                    ``net14699``), move to new nets, and an ``OR2`` and an
                                    ``AND2`` drive the old nets: bit 0 is cleared and bit 1 set
                                    when ``ID`` is read
=================================== =============================================================

The read data is cut behind the two rebuffers rather than at the gates
that compute it, because those nets (``_14737_`` and ``_14746_``) run on M6
and M7 for 23 um across the north band, and routing them again would
change those layers. The nets behind the rebuffers run on M5 at most.

Each group of gates takes its spares from the complete group nearest the
centre of the cells whose nets it joins, as ``flow/txeq/ro_write.tcl``
finds them, and no two roles share a group:

=============== ========== ============ ======================================= ============
Role            Group      Distance     Cells used                              Joins
=============== ========== ============ ======================================= ============
set             047        4.0 um       ``INVx2`` 2, ``NOR2x1`` 2, ``XOR2x1``,  9 cells
                                        ``NAND2x1``, ``OAI21x1``, ``TIELOx1``
id_decode       037        14.8 um      ``NAND2x1`` 2, ``NOR2x1``, ``INVx2``    4 cells
id_merge        048        7.1 um       ``OR2x2``, ``AND2x2``                   10 cells
=============== ========== ============ ======================================= ============

The distance runs from the group's centre to the centre of the cells that
it joins, in x plus y. Group 037 is the nearest after 047, which the set
logic takes. The patch step stops if a role's nearest free group is
farther than the spare plan's aim of 25 um, because a longer wire there
needs a timing study of its own. The 13 gates and the tie are listed in
``eco/ro_write/used_spares.tsv``, which the patch step writes and make
compares with the committed copy (``make check-used-spares``). The spare
check and the spare list read it.

The change touches 32 nets: 13 new nets between the spares and the moved
pins, 13 release 1.4 nets that gain or lose a pin (the eight address and
valid QN nets, ``net3396``, ``_16846_``, ``_12684_``, ``net4280`` and
``net14699``), and the six tie nets of the three groups, whose spares
leave them.

Register, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~

``u_regs.errors[9]`` keeps its clock leaf (``clknet_leaf_108``, 48
registers), its scan position (SI from ``u_adapt.u_capture.remaining[8]``'s
QN) and its scan enable net (``net5879``, 15 loads). No chain changes
length and no clock net gains a sink, so the clock tree and the chains are
release 1.4's. Its reset stays where it was: the old D gate already
clears the register in reset, and the set term is gated by the same reset
net, so the register reads 0 after a core reset whatever the write does.

The new paths are short. The set term runs from the decoder's registers,
about 5 um away, through up to five gates into D, and the read decode from
the read address registers through three gates and about 23 um of M4 and
M5 into the two new gates in front of the queue's data. The shortest new
path is one gate, from ``reg_wr_valid``'s QN into the ``OAI21`` and on to
D, and it sets the hold at FF on D. Every new path must keep the top's
repair margin of 7 ps of hold at FF in both modes. The path classes
``read_only_set``, ``errors9_read`` and ``id_read`` hold them to it. A
miss would take the set group's own ``BUFx2`` in front of the ``OAI21``'s
A2, one more changed net, and anything more needs a group that no role
has taken.

Layers
~~~~~~

The changed nets are routed with M5 as the top layer. Before the change
they ran on M5 at most (``net3396``, ``net4280`` and ``net14699``), so no
wire or via from V5 up belongs to a changed net, and no other net is
routed again. The change may alter M1 to M5 and V1 to V4 only. Sign-off's
frozen comparison holds M6 to M9, Pad and the vias V5 to V9 to release
1.4's final top.

Goals
~~~~~

The goals were fixed in ``signoff/txeq_ro_write.toml`` before the first
sign-off run of the patched top, and are not eased after it:
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
are 0, and ``nets_rerouted`` is at most 34, the 32 nets above and two for
a tie net of a group chosen again if a later change moved a group. The
frozen table keeps the ports, pins, pin order, outline, base layers,
placement and clock tree. No ``except`` entry is needed, since no cell is
added, removed, moved or resized and no sink changes clock.
