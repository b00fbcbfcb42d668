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
not a lane pin. The RTL has no clock gates, since most registers of the
datapath load every cycle.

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
of its need there. The chains are all cells, which speed up more from SS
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

Power
-----

Partitions route signals on M1 to M5 and have their grid on M1, M2 and M5,
with the M5 straps as pins. The top adds M6 and M7 where it needs them and a
mesh on M8 and M9. The chip feeds the block at pad-sized areas on the M9
straps, at a 40 um pitch for each rail, and sign-off takes these as the
power sources. The 3% static drop limit is split as 0.5% in a partition and
2.5% at the top, because a partition fed over its M5 straps drops little
(about 0.2% by the kit's measured case), while the top carries the macros'
24 mW and the bump spacing.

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
  Every macro clock pin is scheduled about 60 ps early. The macros want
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
