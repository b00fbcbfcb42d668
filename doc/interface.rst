DUNSMUIR-TXEQ interface
=======================

This page states what is seen at the ports and in the registers of ``txeq``
and of its lane partition ``txeq_lane``, with the arithmetic of every
datapath, so that the block can be verified from it alone. The reference
model in ``model/`` implements this page bit for bit. Sizes are given for the
planned transform length ``FFT_POINTS`` N = 32. We write M = N/2 = 16 for the
number of complex points, S = log2(M) = 4 for the number of radix-2 stages,
and the overlap is always 8 samples.

Notation
--------

All arithmetic is two's complement. ``rr(v, s)`` is ``(v + 2**(s-1)) >> s``
with an arithmetic (flooring) shift, and ``rr(v, 0) = v``. ``sat_b(v)`` clips
v to the signed b-bit range. ``cmul(a, c, s)`` multiplies complex a by complex
c and rounds each part: ``re = rr(a.re*c.re - a.im*c.im, s)``,
``im = rr(a.re*c.im + a.im*c.re, s)``. ``conj`` negates the imaginary part.
``bitrev(i)`` reverses the S bits of i. Coefficients are the nearest
integers to the real values given (no value here falls on a half).

Clocks and resets
-----------------

========== ========== ====================================================
Clock      Frequency  Use
========== ========== ====================================================
core_clk   1.1 GHz    sample input, lanes up to the DAC FIFO, adaptation
dac_clk0-3 1.1 GHz    DAC FIFO read side and DAC port of lane N
mon_clk    550 MHz    loopback input and the write side of its FIFO
scan_clk   100 MHz    every register in shift mode
========== ========== ====================================================

The DAC clocks and ``mon_clk`` have no fixed phase to ``core_clk`` or to each
other. Each domain has its own active-low reset input (``core_rst_n``,
``dac_rst_n0`` to ``dac_rst_n3``, ``mon_rst_n``). Every reset is synchronized
in its own domain and acts synchronously, so it must be held low for at least
four rising edges of a running clock of its domain. A reset that is released
while its clock is stopped has not taken effect. Any clock may stop and
restart between resets. While ``dac_clkN`` is stopped, lane N's DAC FIFO
fills and the lane drops whole frames, which ``FIFO_DROPS`` counts. While
``core_clk`` is stopped and ``mon_clk`` runs, the loopback FIFO fills, so a
burst is cut and a capture in progress is aborted (``LB_FRAME_ERR``).

============ ================================================================
Reset        What it does on its own
============ ================================================================
core_rst_n   Clears the sample receiver, packet decoder, registers, lanes'
             transform pipelines, epoch state and the core side of every
             FIFO. Frames in flight are lost. Each DAC FIFO and the loopback
             FIFO are cleared as a whole (see below). An epoch in progress is
             lost without a status message. The status queue is cleared, so
             a message being sent stops with ``sts_valid`` low before its
             last word, and the waiting messages are lost.
dac_rst_nN   Clears DAC port N and the read side of lane N's FIFO, which is
             then cleared as a whole. Frames that reach the FIFO while it is
             clearing are dropped and counted. Lane N's transforms run on.
mon_rst_n    Clears the loopback input and the write side of the loopback
             FIFO, which is then cleared as a whole. A capture in progress is
             aborted (event ``MON_RESET``).
============ ================================================================

Readiness after ``core_rst_n``
  Count as edge 1 the first rising edge of ``core_clk`` at which
  ``core_rst_n`` is sampled high. The sample input takes its first beat at
  edge 5, and ignores beats before it.

FIFO clearing
  Each asynchronous FIFO (lane N's DAC FIFO, the loopback FIFO) is cleared as a
  whole when either of its resets is asserted. Each side then raises a clear
  request to the other side through a synchronizer, and holds it until the
  other side acknowledges that its pointer is zero. Both ports stay idle until
  every request is acknowledged and withdrawn. The table gives the time this
  takes with every clock at its rated frequency, counting as edge 1 of each
  clock its first rising edge after the reset input rises. The first figure
  was seen in simulation over several clock phases (run interface-figures-1).
  The bound counts one edge more at every synchronizer, as the first flop of
  each may resolve late.

  ============= ======================================== ========== =====
  Reset         Ready after edge                         Simulated  Bound
  ============= ======================================== ========== =====
  dac_rst_nN    lane N's DAC FIFO takes frames (core)    7 or 8     11
  mon_rst_n     loopback FIFO, ``STATUS`` bit 10 (core)  12         18
  \             loopback input keeps words (mon)          8          12
  core_rst_n    each DAC FIFO takes frames (core)        9 or 10    14
  \             loopback FIFO, ``STATUS`` bit 10 (core)  13         17
  ============= ======================================== ========== =====

  A frame is kept when the first of its words is ready after that edge, and
  a loopback word when ``lb_*`` is sampled after it. After a core reset the
  first frame reaches its DAC FIFO long after the FIFO is ready. The
  pointers cross one synchronizer stage behind the
  requests, so a far side never sees a cleared pointer before the request
  that comes with it. While the far clock is stopped, the handshake waits. So
  the first word out of a FIFO after any reset is one written after it, and
  never a stale entry, with one exception that needs the stopped clock
  itself: a read side whose clock stopped while it held words can pass on
  up to two of them on the first two edges after the clock returns, before
  the write side's request has crossed. The block's own reset synchronizer
  needs the same edges, so those words can leave with ``dac_valid`` high even
  while ``dac_rst_nN`` is low. The converter must therefore ignore its port
  while it is itself in reset, which the integration notes require.

DAC realignment
  Lane N writes a frame's 12 output words into its DAC FIFO only if the FIFO
  is out of clearing and has room for all 12 when the frame's first word is
  ready. Otherwise the whole frame is dropped and ``lst_fifo_drop`` pulses.
  So the DAC port always starts on the first kept word of a frame, and words
  leave in whole frames. When a core reset alone cuts a frame that the DAC
  port has begun, the port completes it with zero words (``dac_valid`` high,
  ``dac_data`` 0) before it goes idle, so a converter that was not reset
  keeps its framing. A DAC reset clears the port, which then starts at the
  first word of a whole frame without completing the cut one, so the
  converter must be reset with ``dac_rst_nN``.

Sample input
------------

``smp_data[63:0]``, ``smp_start`` and ``smp_valid`` are sampled on
``core_clk``. Lane N's part is ``smp_data[16N+15:16N]``.

=========== ========= ==================================================
smp_start   smp_valid Beat
=========== ========= ==================================================
1           1         first beat of a frame
0           1         further beat of a frame
1           0         packet header
0           0         packet payload beat, or idle
=========== ========= ==================================================

Frames
  A frame is exactly M = 16 beats on consecutive cycles, the first with
  ``smp_start``. Beat n of lane N carries samples x[2n] in bits 7:0 and
  x[2n+1] in bits 15:8, signed 8-bit. A frame that is cut short by an idle
  beat, a header or a new frame start is malformed; every lane drops it and
  pulses ``lst_frm_err``. A valid beat outside a frame is dropped the same
  way. Frames may follow each other with no gap, so a lane takes a frame
  every 16 cycles.

Packets
  A header beat is followed by exactly ``length`` payload beats with
  ``smp_start`` and ``smp_valid`` both low. A beat with either high inside
  the payload cuts the packet (``PKT_ERR``), and the beat is taken as what it
  is. A cut register or read packet has no effect. A cut ``ACC_WR`` keeps the
  entries written by its earlier payload beats. A cut ``WT_LOAD`` leaves
  partial data in the inactive page, releases it and does not swap.
  Header fields:

  ======== ===============================================================
  Bits     Field
  ======== ===============================================================
  63:60    opcode
  59:52    length, in payload beats
  51:40    zero
  39:32    address (register, or first accumulator entry)
  31:0     data (register writes)
  ======== ===============================================================

  ====== ========= ====== ===================================================
  Opcode Name      Length Action
  ====== ========= ====== ===================================================
  1      REG_WR    0      writes ``data`` to register ``address``
  2      REG_RD    0      sends a ``REG_RD`` status message
  3      WT_LOAD   46     loads all four lanes' weights into the inactive page
                          and then swaps pages (see Weights)
  4      ACC_WR    1-128  writes ``length`` accumulator entries from
                          ``address`` on, one per payload beat
                          (bits 63:32 imaginary, 31:0 real)
  5      ACC_RD    0      sends an ``ACC_RD`` status message for entry
                          ``address``
  ====== ========= ====== ===================================================

  Any other opcode, a wrong length, a register address that does not exist
  or an accumulator range past entry 127 drops the packet with ``PKT_ERR``.
  A packet dropped at its header has no payload, so the beats that follow are
  taken as what they are.
  A packet takes the frame slots that its beats occupy, so those slots give
  no output: a weight load (47 beats) costs three frame slots, 36 output
  words a lane.

Registers
---------

Registers are 32 bits wide. Unused bits read 0 and ignore writes. An event
that sets an ``ERRORS`` bit in the cycle of a write that clears it leaves
the bit set. ``EPOCHS`` counters wrap.
After a core reset ``wt_page`` is 0, every lane shows page 0 and the weight
and accumulator memories hold whatever they held, which is unknown after
power-up. While an epoch waits for the inactive page, ``STATUS`` shows
phase 4.

======= ========== ====== ==================================================
Address Name       Reset  Fields
======= ========== ====== ==================================================
0x00    ID         const  read only: 31:16 0x5458, 15:8 N, 7:0 0x02
                          (0x01 before release 1.5)
0x01    CTRL       0      0 adapt (this block runs epochs), 1 eq_bypass,
                          3:2 out_gain
0x02    MU         8      4:0 mu_shift, the LMS step as a right shift
0x03    TIMEOUT    0x8000 23:0 capture timeout in core_clk cycles
0x04    COMMAND    0      write only, reads 0: bit 0 arms an epoch, bit 1
                          swaps pages
0x05    STATUS     -      read only: 0 epoch active (phase not 0), 3:1
                          epoch phase
                          (0 idle, 1 capture, 2 gradient, 3 window,
                          4 write-back, 5 swap), 4 wt_page, 8:5
                          wt_page_act of lanes 3 to 0, 9 inactive page
                          owned, 10 loopback FIFO ready
0x06    ERRORS     0      sticky, write 1 to clear: see Events
0x07    EPOCHS     0      read only: 15:0 epochs completed, 31:16 epochs
                          aborted
0x08    FIFO_DROPS 0      from release 1.3: 8N+7:8N frames that lane N's
                          DAC FIFO dropped, saturating at 255. Any write
                          clears all four counts.
======= ========== ====== ==================================================

``ID``, ``STATUS`` and ``EPOCHS`` are read only. From release 1.5 a
``REG_WR`` to one of them changes nothing in the register and sets
``ERRORS`` bit 9 (``RO_WRITE``) in the cycle in which it acts, the cycle
after its header. A ``REG_RD`` of ``ERRORS`` whose header directly follows
the write's header returns the bit set. The bit has no event code and no
status message, and it is cleared by a write of 1 like the other bits and
by a core reset. A write to an address that does not exist draws
``PKT_ERR`` as before and leaves bit 9 alone. ``COMMAND`` is write only,
and a write there sets no bit. The decoder carries out at most one
register write a cycle, so the write that sets bit 9 and a write that
clears it never act in one cycle, and of two such headers the later one
decides. Before release 1.5 writes to ``ID`` and ``STATUS`` set no bit,
and a write to ``EPOCHS`` loaded both counters from its data, which
firmware was never told to rely on. ``ID`` bits 7:0 tell the two apart.

``FIFO_DROPS`` counts each pulse of ``lst_fifo_drop`` from lane N, the same
pulses that set ``ERRORS`` bit 16+N, so firmware can tell how often a lane
lost a frame at its DAC FIFO. A pulse stands for a frame refused whole at its
first kept word (see DAC realignment), and that includes every frame that
reaches a clearing FIFO. A frame that a clear cuts after it was taken, and
words that a clear removes from the FIFO, are not counted. A ``REG_WR`` to
0x08 clears all four counts, whatever its data, and leaves ``ERRORS`` as it
is. Reads are the only way to see the counts, and the register ignores the
value written.

A drop meets the packets on the sample input at a fixed distance. If a
dropped frame's first beat enters ``smp_*`` in cycle t, a register header in
cycle t + 117 meets the drop in the register block's cycle. A ``REG_RD`` of
0x08 there returns the count without the drop, and a clearing ``REG_WR``
there leaves that lane's count at 1, as an ``ERRORS`` bit set in the cycle
of its clear stays set. A header from t + 118 on comes after the drop, so a
read includes it and a clear leaves 0. A core reset clears the counts and a
DAC reset does not. Before release 1.3 address 0x08 did not
exist, and a packet to it was dropped with ``PKT_ERR``.

``CTRL`` reaches the lanes as ``ctl_bypass`` and ``ctl_gain``. A lane samples
them with the first beat of each frame and keeps them for that frame, so a
frame is always processed with one setting. A frame whose first beat enters
``smp_*`` at least four cycles after a ``REG_WR`` header to ``CTRL`` uses the
new value; one closer may use either.

Lane datapath
-------------

Each lane turns every well-formed frame of N samples into (N - 8)/2 = 12
output words of two samples. With every weight at unity, no bypass and
``out_gain`` 0, the output is the frame's samples 8 to 31 within -1 to +2
LSB. With the weights of a 4-sample delay (W[k] = 1024 exp(-2 pi j 4k/N),
V = 0, word 0 unity) it is samples 4 to 27, which is where an adapted block
settles.

Forward transform
  The frame forms z[n] = x[2n] + j x[2n+1], n = 0..M-1. A radix-2
  decimation-in-frequency FFT of M points takes S stages. In stage s
  (s = 0..S-1) the span is D = M >> (s+1); for every group of 2D points
  starting at g and every m in 0..D-1, with a = z[g+m] and b = z[g+m+D]::

      z[g+m]   = a + b
      z[g+m+D] = cmul(a - b, T_f[m << s], 10)

  with ``T_f[i] = 1024 exp(-2 pi j i / M)``. The result Z[k] stands at index
  bitrev(k). Stage s results fit 10 + s bits in each part, so Z fits
  13 bits.

Real split
  The bins X[0..M] of the real 32-point transform come from pairs of Z::

      A = Z[k] + conj(Z[(M-k) mod M])
      B = Z[k] - conj(Z[(M-k) mod M])
      X[k] = rr(A + cmul(B, Q[k], 10), 1)

  with ``Q[k] = 1024 (-j) exp(-2 pi j k / N)``, for k = 1..M-1. Bins 0 and M
  are real: X[0] = Re Z[0] + Im Z[0] and X[M] = Re Z[0] - Im Z[0]. Bins fit
  14 bits in each part. Bin word 0 holds X[0] in its real part and X[M] in
  its imaginary part; bin word k (k = 1..M-1) holds X[k].

Bin order
  Bin words leave the real split in image-pair order, position p = 0..15
  holding word 0, 8, 1, 15, 2, 14, 3, 13, 4, 12, 5, 11, 6, 10, 7, 9. The
  image of bin k is bin M - k.

Bin equalizer
  With weight word w of the frame's page (direct W, image V; see Weights),
  for k = 1..M-1::

      Y[k] = rr(W[k] X[k] + V[k] conj(X[M-k]), 10)

  where the complex products are exact and the sum is rounded once. For
  word 0 each part is its own real bin::

      Y0.re = rr(W0.re X0.re + V0.re X0.im, 10)      (bin 0)
      Y0.im = rr(W0.im X0.im + V0.im X0.re, 10)      (bin M)

  Y fits 16 bits in each part. With ``ctl_bypass`` set, Y = X and the
  weights are not read.

Inverse real split
  For k = 1..M-1::

      A = Y[k] + conj(Y[M-k])
      B = Y[k] - conj(Y[M-k])
      U[k] = rr(A + cmul(B, P[k], 10), 1)

  with ``P[k] = 1024 j exp(2 pi j k / N)``. Word 0 gives
  U[0] = rr(Y0.re + Y0.im, 1) + j rr(Y0.re - Y0.im, 1). U fits 17 bits.

Inverse transform
  A radix-2 decimation-in-time inverse FFT of M points takes U in
  bit-reversed order, u[i] = U[bitrev(i)], and halves every stage. In stage
  s the span is D = 1 << s; for every group of 2D points starting at g and
  every m in 0..D-1::

      t        = cmul(u[g+m+D], T_i[m << (S-1-s)], 10)
      u[g+m]   = rr(u[g+m] + t, 1)
      u[g+m+D] = rr(u[g+m] - t, 1)

  with ``T_i[i] = 1024 exp(+2 pi j i / M)`` (both lines use the value of
  u[g+m] from before the stage). The result v[n] = u[n] is in natural order
  and fits 17 bits.

Overlap discard and output
  Words v[0..3] (samples 0 to 7) are dropped. Each of v[4..15] gives one
  output word with sample ``sat8(v.re << g)`` in bits 7:0 and
  ``sat8(v.im << g)`` in bits 15:8, where g is the frame's ``out_gain``.

DAC port
  ``dac_data[15:0]`` and ``dac_valid`` change on ``dac_clk`` from registers.
  The FIFO holds 16 words and is read one word a cycle whenever it holds
  one, so a frame's words leave in order, possibly with gaps. ``dac_valid``
  is 0 while the DAC side is in reset, from the third edge of ``dac_clkN``
  after ``dac_rst_nN`` falls, and while the FIFO is clearing once a cut
  frame has been completed (see DAC realignment). With the FIFO empty, a
  frame's last word is driven 133 to 134 ``core_clk`` periods (120.9 to
  121.8 ns) after the edge that samples its first beat on ``smp_*``,
  depending on the phase of ``dac_clkN``.

Weights
-------

Each lane has a 32 x 46 weight memory at the top, read by the lane every
cycle that it equalizes. Address bit 4 is the page and bits 3:0 the bin
word.

======= =====================================================
Bits    Field
======= =====================================================
45:34   direct weight W, real part, Q2.10 (1024 is unity)
33:22   direct weight W, imaginary part, Q2.10
21:11   image weight V, real part, Q1.10
10:0    image weight V, imaginary part, Q1.10
======= =====================================================

Pages
  The top drives one page request ``wt_page`` to all lanes. A lane samples
  it with the first beat of each frame and carries it with the frame as the
  weight address' bit 4, so every frame is equalized with one page. Lane N
  reports ``wt_page_act``, the page of the last frame to leave its
  equalizer. With no frame in the lane from the first beat at its frame builder
  to the end of its equalizer, ``wt_page_act`` follows ``wt_page`` soon enough
  that a second ``COMMAND`` swap whose header comes 5 or more cycles after the
  first one's is accepted, while one that comes 4 or fewer cycles after it is
  rejected (``SWAP_REJECT``). A frame counts from the cycle of its first beat
  at ``frm_*``, so a frame that took the old page holds ``wt_page_act`` on the
  old page until it has left the equalizer.

Ownership of the inactive page
  The page opposite ``wt_page`` is inactive. Its first write makes it owned
  by that writer (a ``WT_LOAD`` packet or an epoch), and it stays owned until
  the writer has requested the swap and every lane's ``wt_page_act`` shows
  the new page. A ``COMMAND`` page swap owns it the same way from the swap
  until every lane follows, since frames in flight still read the old page.
  A load claims the page in the cycle after its header, as a ``COMMAND``
  write acts, a swap with its ``COMMAND`` write, and an epoch with its
  write-back request. Claims are decided one a cycle, and a load or a swap
  comes before an epoch's request of the same cycle. A load and a swap never
  claim in one cycle, since their headers take a cycle each. A ``WT_LOAD``
  that finds the page owned is rejected whole (event ``LOAD_REJECT``). An
  epoch that finds it owned waits, so loads that keep coming can hold it
  off. A ``COMMAND`` swap that finds it owned is rejected (``SWAP_REJECT``);
  otherwise it toggles ``wt_page`` at once.

  If a ``COMMAND`` swap header enters ``smp_*`` in cycle h, a frame whose
  first beat enters in h + 1 uses the old page, and every frame from h + 2
  on uses the new one. If the last payload beat of an accepted ``WT_LOAD``
  enters in cycle p, frames whose first beat enters from p + 1 to p + 9 use
  the old page, and frames from p + 10 on use the new one.

Load and export format
  The 46 payload beats of a ``WT_LOAD`` carry a 2,944-bit string, beat b
  holding bits 64b+63:64b. Word w of lane L is bits 46(ML+w)+45:46(ML+w).
  The export after an epoch uses the same string. At other transform
  lengths the load has 4 x M x 46 / 64 payload beats.

Adaptation
----------

An epoch runs only with ``CTRL.adapt`` set. ``COMMAND`` bit 0 arms it. An
arm is rejected (``ARM_REJECT``) while an epoch is active, with ``adapt``
clear, with ``eq_bypass`` set, or while the loopback FIFO is not ready
(``STATUS`` bit 10 low). ``CTRL`` must not change during an epoch; ``adapt``
is read only at the arm.

Capture
  The arm is the header beat of the ``REG_WR`` that sets ``COMMAND`` bit 0.
  The reference frames R0 to R15 are the first 16 frames whose first beat
  comes at least four cycles after the arm, and they must follow each other
  with no gap. Beats between the arm and R0 are not looked at, so the
  sender may place idle beats or a partly sent frame there. From the start
  of R0 to the end of R15, any other beat (idle, packet, malformed frame)
  aborts the epoch (``REF_ABORT``). ``MU`` and
  ``TIMEOUT`` are taken at the arm. The loopback monitor must return,
  for each reference frame in order, the 32 samples of the DAC output at that
  frame's sample positions, as one burst of exactly 32 ``mon_clk`` cycles
  with ``lb_valid`` high and at least one cycle low between bursts. Word i of
  a burst carries sample i of lane N in ``lb_data[8N+7:8N]``. A burst
  counts as starting when its first word leaves the loopback FIFO on the
  core side. Bursts that start before the arm are ignored, and the first
  burst that starts after the arm is loopback frame B0. Because the monitor's
  clock is asynchronous, the chip must start no burst in the 32 ``core_clk``
  cycles before an arm. Bursts carry no identity, so after an abort the chip
  must let the monitor finish the aborted epoch's bursts before it arms
  again. Words that reach the loopback input while its FIFO is clearing are
  dropped, and a burst cut that way is a wrong-length burst. After the 16th
  burst the loopback input is ignored until the next arm. A burst of another length
  (``LB_FRAME_ERR``), a monitor reset (``MON_RESET``) or a 16th burst that
  has not ended ``TIMEOUT`` cycles after the arm (``TIMEOUT``) aborts the
  epoch.

Memory layout
  Reference entry Mf + n holds ``smp_data`` beat n of frame f. Loopback
  entry Mf + n holds words 2n (bits 31:0) and 2n+1 (bits 63:32) of burst f.

Gradient
  For f = 0..15 and lane = 0..3 in that order, r is the lane's reference
  frame and b its loopback frame (N samples each). The target is the
  reference delayed by half the overlap (4 samples), so that the adapted
  responses are centred in the 9 taps that the window keeps. The error is
  taken in time, at the kept positions only, as in overlap-save block LMS::

      e[n] = 0                                n = 0..7
      e[n] = sat8(sat8(r[n-4] << g) - b[n])   n = 8..N-1

  where g is ``CTRL.out_gain`` at the arm, so that the adapted weights do not
  cancel the output gain. R and E are r and e put through the forward
  transform and real split. For
  every bin word k in bin order::

      k = 1..M-1:  Gd = E[k] conj(R[k])      Gi = E[k] R[M-k]
      word 0:      Gd = E0.re R0.re + j E0.im R0.im
                   Gi = E0.re R0.im + j E0.im R0.re

  with exact products. Accumulator entries 2M lane + k (direct) and
  2M lane + M + k (image) take ``sat32(a + sat32(rr(G * 2**8, mu_shift)))``
  in each part, direct before image. With ``mu_shift`` at its reset value
  of 8 the step is G itself.

Accumulators
  The 128 entries hold each part as a signed 32-bit value, with 2**30 as
  unity. ``ACC_WR`` sets them; they are unknown after power-up.

Window constraint
  After the last update, each of the eight responses (one lane's direct or
  image entries) is held to 9 taps. With H[0] = word 0's real part, H[M] = its
  imaginary part, H[k] = word k for k = 1..M-1, ``C[i] = 2**17 cos(2 pi i/N)``
  and ``Sn[i] = 2**17 sin(2 pi i/N)``::

      h[n] = rr(2**17 (H[0] + (-1)**n H[M])
                + 2 sum_{k=1}^{M-1} (H[k].re C[kn mod N] - H[k].im Sn[kn mod N]),
                17 + log2(N) - 5)                       for n = 0..8
      Hc[k].re = sat32(rr(sum_{n=0}^{8} h[n] C[kn mod N], 22))
      Hc[k].im = sat32(rr(-sum_{n=0}^{8} h[n] Sn[kn mod N], 22))

  Sums are exact: h fits 40 bits, the sum that forms it 56 bits and the sums
  of Hc 60 bits. The imaginary sum is negated before it is rounded. The
  entries take Hc (word 0 takes Hc[0].re and Hc[M].re), at full precision, so
  small steps survive from epoch to epoch.

Weights from accumulators
  Each entry rounds to its field: direct parts ``sat12(rr(a, 20))``, image
  parts ``sat11(rr(a, 20))``. The epoch writes them into the inactive page of
  every lane, exports them (status ``EXPORT``), swaps pages, and ends with
  event ``EPOCH_DONE`` once every lane shows the new page.

Status stream
-------------

``sts_data[31:0]`` and ``sts_valid`` carry messages of a header word and
``length`` following words, on consecutive cycles. Messages never
interleave and leave in the order in which they were raised.

==== ========== ====== ===============================================
Type Name       Length Words
==== ========== ====== ===============================================
1    REG_RD     1      register value; header bits 7:0 the address
2    ACC_RD     2      real part, then imaginary part; bits 6:0 the entry
3    EXPORT     92     the load string, beat by beat, low word first;
                       bits 15:0 the epochs completed before this one
4    EVENT      0      bits 7:0 the event code, bits 11:8 the lane,
                       which is 0 for every event below
==== ========== ====== ===============================================

Header bits 31:28 are the type and bits 27:20 the length, and header bits not
listed are 0. Besides the message being sent, up to four messages wait; a
fifth is dropped and ``ERRORS.STS_DROP`` is set. Messages raised in one cycle
are queued in the order packet error, register read, writer event, export,
adaptation event, accumulator read. An ``EXPORT`` is never dropped: the
epoch's write-back waits until the queue has a place for it.

The ``EXPORT`` is queued as the epoch's write-back starts. Its header then
waits, with ``sts_valid`` low, until enough words are buffered to send all 92
on consecutive cycles. In simulation (run interface-figures-1) the header left
47 cycles after the write-back started (``STATUS`` phase 4). While it waits it
is one of the four waiting messages. A host that polls during a write-back can
therefore lose answers: of five ``REG_RD`` packets sent just after the
write-back starts, three answers wait behind the ``EXPORT``, the fourth and
fifth are dropped with ``STS_DROP``, and nothing leaves on ``sts_*``
meanwhile.

With the queue empty, the header of a ``REG_RD`` answer, or of the
``PKT_ERR`` of a bad header, is driven at the fourth ``core_clk`` edge after
the one that samples the packet header on ``smp_*``, so the chip samples it
at the fifth. The header of an ``ACC_RD`` answer is driven at the seventh
edge and sampled at the eighth.

Events
  ========= ====================== ========= ====================
  Code      Name                   ERRORS    Also
  ========= ====================== ========= ====================
  0x01      EPOCH_DONE             -         EPOCHS 15:0 + 1
  0x02      PKT_ERR                bit 0
  0x03      LOAD_REJECT            bit 1
  0x04      ARM_REJECT             bit 2
  0x05      SWAP_REJECT            bit 3
  0x10      REF_ABORT              bit 4     EPOCHS 31:16 + 1
  0x11      LB_FRAME_ERR           bit 5     EPOCHS 31:16 + 1
  0x12      MON_RESET              bit 6     EPOCHS 31:16 + 1
  0x13      TIMEOUT                bit 7     EPOCHS 31:16 + 1
  -         STS_DROP               bit 8
  -         RO_WRITE               bit 9     (release 1.5) ``REG_WR``
                                             to ``ID``, ``STATUS`` or
                                             ``EPOCHS``
  -         lane N frame dropped   bit 12+N  ``lst_frm_err``
  -         lane N FIFO drop       bit 16+N  ``lst_fifo_drop``,
                                             ``FIFO_DROPS`` byte N + 1
                                             (release 1.3)
  ========= ====================== ========= ====================

Requests that meet
------------------

==================================================== ==========================================
Case                                                 Outcome
==================================================== ==========================================
``WT_LOAD`` while the inactive page is owned         rejected whole, ``LOAD_REJECT``
Epoch write-back while a load owns the page          waits until the load's swap completes
``ACC_WR`` or ``ACC_RD`` while an epoch is active    dropped, ``PKT_ERR``
``ACC_WR`` then ``ACC_RD`` of one entry, back to     the read returns the written value
back
Two updates of one accumulator entry on consecutive  the second adds to the first's sum
cycles
``COMMAND`` swap while the page is owned             rejected, ``SWAP_REJECT``
Two ``REG_WR`` to one register                       the later one wins
Frame start inside a frame or packet                 the cut frame or packet is dropped, the new
                                                     frame is taken
DAC FIFO without room for a frame                    the frame is dropped whole, ``lst_fifo_drop``
Loopback FIFO full (16 words)                        the burst is cut, ``LB_FRAME_ERR`` if
                                                     capturing
Status queue full                                    the new message is dropped, ``STS_DROP``
Lane N's FIFO drop in the cycle of a ``REG_WR`` to   all counts are cleared, and lane N's reads
``FIFO_DROPS``                                       1 afterwards
Lane N's FIFO drop while its count is 255            the count stays at 255
``REG_RD`` of ``FIFO_DROPS`` in the cycle of a drop  the read returns the count without that
                                                     drop, and a later read includes it
FIFO drops of several lanes in one cycle             each of those lanes' counts rises by one
``REG_WR`` to ``ID``, ``STATUS`` or ``EPOCHS``       the register is unchanged, ``ERRORS`` bit 9
                                                     is set
``REG_WR`` headers to read-only registers back to    every write is ignored and bit 9 is set,
back                                                 once, from the first one's cycle on
``REG_WR`` to a read-only register, then one to      bit 9 is clear after the second write: the
``ERRORS`` with bit 9 set, headers back to back      later header decides
``REG_WR`` to ``ERRORS`` with bit 9 set, then one    bit 9 is set after the second write
to a read-only register, headers back to back
``REG_RD`` of ``ERRORS`` right behind a ``REG_WR``   the read returns bit 9 set
to a read-only register
``EPOCH_DONE`` or an abort in the cycle of a         the count rises by one, and bit 9 is set
``REG_WR`` to ``EPOCHS``
Core reset after a write to a read-only register     bit 9 reads 0 after the reset
==================================================== ==========================================
