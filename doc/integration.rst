Integration notes
=================

These notes are for the chip team that places DUNSMUIR-TXEQ 80 times. The
ports, formats and registers are in the interface document; the structure and
budgets are in the plan.

Clocks and resets
-----------------

``core_clk`` comes from the transmit PLL (DAC rate / 120), each ``dac_clkN``
from DAC lane N, and ``mon_clk`` from the loopback monitor's converter. The
block treats the DAC clocks and ``mon_clk`` as asynchronous to everything.

Every reset is synchronized in its own domain and acts synchronously, so the
chip must hold each reset low for at least four rising edges of a running
clock of its domain. A reset released while its clock is stopped has not
taken effect: start the clock first, then apply the reset. At power-up the
recommended order is all clocks running, all resets low for at least four
edges of the slowest clock, then release in any order. After ``core_rst_n``
rises, the first beat on ``smp_*`` is taken on the fifth ``core_clk`` edge.

A DAC lane that is reset together with its ``dac_rst_nN`` can take the first
``dac_valid`` word as the first kept word of a frame: the block writes only
whole frames into its DAC FIFO, and starts after a clear at a frame boundary.
A DAC lane that is not reset keeps its framing too, because a frame that a
clear cuts is completed with zero words. The converter must ignore
``dac_valid`` while it is itself in reset, because a DAC clock that restarts
can carry up to two old words before the block's synchronizers see the
reset.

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

Scan
----

``scan_in[39:0]`` and ``scan_out[39:0]`` carry 40 chains: lane N uses bits
8N+7 to 8N (bit 8N+7 on ``dac_clkN``), and the top's own logic bits 32 to 39
(bit 39 on ``mon_clk``). In shift mode ``scan_mode`` and ``scan_en`` are 1
and every clock pin carries ``scan_clk`` at up to 100 MHz. The tester holds
``scan_clk`` low outside shift mode, and the functional clocks must be
stopped while the chains shift. The constraints of each mode rely on both.
