Interface figures from the RTL
==============================

The interface document left some behaviour at the ports without a figure:
the cycle at which a swap or a load reaches the frames, the latency of a
status answer and of a frame, the time a FIFO needs to clear, and how an
``EXPORT`` waits in the status queue. The figures it now gives come from a
directed testbench on the RTL of record (commit 6202396), run in Verilator
with every clock at its rated frequency, and from reading the FIFO's
handshake. The testbench was written for this run in a scratch folder and
is not kept in the tree, so nothing in CI holds these figures.

Cases and results
-----------------

Cycles count ``core_clk`` edges, with h the edge that samples the packet
header on ``smp_*``.

============================================== ==========================================
Case                                           Seen
============================================== ==========================================
``dac_rst_n0`` low for 6 edges after 5 words   two more words leave (synchronizer), then
of a frame                                     ``dac_valid0`` low from the third edge; next
                                               valid word is word 0 of a whole frame, no
                                               zero words
``core_rst_n`` cutting a begun frame           words already in the FIFO leave, then zero
                                               words to the frame's end
Opcode 7, length 4, two idle beats, a frame    one ``PKT_ERR``, the frame on all four DAC
                                               ports
Header bits outside the listed fields          0 for every type; ``EVENT`` bits 11:8 are 0
``REG_RD`` of ``COMMAND``                      0, also after writing 0xFFFFFFFC
``COMMAND`` swap in h                          ``wt_page`` toggles at h + 3; a frame at h + 1
                                               uses the old page, frames from h + 2 the new
Accepted ``WT_LOAD``, last beat in p           frames to p + 9 old page, from p + 10 new
Swap in h, load in h + 1                       swap taken, ``LOAD_REJECT``
Load in h, swap in h + 1                       the swap header cuts the load (``PKT_ERR``),
                                               and the swap is taken
Second swap d cycles after the first           rejected for d = 2, 3, 4; accepted for 5, 6, 7
``REG_RD`` and bad-header ``PKT_ERR``          header driven at h + 4
``ACC_RD``                                     header driven at h + 7
Frame's last DAC word after its first beat     120.90 to 121.81 ns, 133.0 to 134.0 cycles,
                                               over 64 DAC clock phases
``EXPORT`` during write-back (phase 4 at w)    queued at w + 2, header at w + 47, 92 words
                                               with no gap
Five ``REG_RD`` from w to w + 6                three answers after the ``EXPORT``, two
                                               dropped (``STS_DROP``)
``dac_clk0`` stopped, four frames              first kept, three dropped, ``FIFO_DROPS`` 3
``core_clk`` stopped during a capture          loopback FIFO full in 13 ``mon_clk`` edges,
                                               burst cut, ``LB_FRAME_ERR`` after restart
============================================== ==========================================

FIFO clearing
-------------

Edges count from the rise of the reset, edge 1 being the first of each
clock after it. The simulated figures come from a sweep over the DAC and
``mon_clk`` phases. The bounds follow the handshake in the RTL, taking the
first flop of every synchronizer, the reset synchronizers included, as
resolving one edge late. For a DAC reset alone the DAC side withdraws its
request at its fifth edge (two reset synchronizer stages and the two-flop
crossing of the acknowledge), at the seventh at most, and the core side
then needs a two-flop crossing and one register, four edges at most.

================================================ ============= =====
Ready after edge                                 Simulated     Bound
================================================ ============= =====
``dac_rst_n0`` alone, DAC FIFO write side (core) 7 or 8        11
``mon_rst_n`` alone, ``STATUS`` bit 10 (core)    12            18
``mon_rst_n`` alone, loopback input (mon)        8             12
``core_rst_n``, DAC FIFO write side (core)       9 or 10       14
``core_rst_n``, ``STATUS`` bit 10 (core)         13            17
================================================ ============= =====

A frame whose first word was ready at core edge 9 (or 8, by phase) after
``dac_rst_n0`` rose was kept, and one ready an edge earlier was dropped.
So a lane keeps frames from about 8 cycles after a DAC reset.

Not run: other clock phases for the reset and ``EXPORT`` cases,
metastability, which simulation cannot show, and cut ``ACC_WR`` or
``WT_LOAD`` payloads beyond the load cut by a swap.
