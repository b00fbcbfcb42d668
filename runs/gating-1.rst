Clock gates at the tree stage
=============================

The first layouts of the gated RTL (memory gates and five unit gates: the
capture, the gradient with the shared transform, the window, the write-back
and the accumulator pipe) were judged at the top's tree stage, on the same
synthesis and placement each time, with the release-1.1 lane. Release 1.1
had, at the same stage, a register mean of 458.3 ps at SS after the lanes'
trim, 2,735 hold cells from repair and +20.5 ps of setup slack.

Memory gates
------------

The RTL's gate is ``ICGx1``. Hung in place of a memory's clock buffer, it
gave 155 to 395 ps between the tree net and the memory pin, because the
smallest gate takes 144 ps at SS to drive a memory's clock pin (a test
netlist at 25 fF: ``ICGx1`` 144 ps, ``ICGx4`` 56 ps, ``ICGx8DC`` 34 ps).
The tree stage now gives every gate ``ICGx8DC``, and every memory pin then
landed within 8 ps of its target.

Unit gates
----------

============================================= ================================================
Layout of the unit gates                      Result at the tree stage
============================================= ================================================
one gate a unit at the middle of its          the capture's gate found no net early enough;
registers, its input on a tree net            its 339 registers span the die, and its tree
                                              took 280 ps
73 copies by region (at most 400 registers    the copies' wires loaded the upper tree nets;
within 60 um), each on a tree net             later copies landed up to 527 ps late
copies at the leaves: 1,281 gates in place    register mean 537.1 ps; 3,362 hold endpoints,
of leaf buffers                               repair stopped at 9,502 hold cells
the tree builder over the gates, without a    registers within 87 ps by its own measure,
list of nets                                  mean 495.5 ps; DAC clocks buffered (220 ps at
                                              the lane pin, DAC outputs -134 ps) and 5,841
                                              hold cells
one gate a unit, fed by a buffer beside it    capture, gradient and pipe 29 to 58 ps late;
                                              6,884 hold cells, setup +6.0 ps
window and write-back gated alone, fed by a   gates within 14 ps of target, memories within
buffer beside the tree net's driver           8 ps; 3,328 hold cells, setup +22.2 ps,
                                              hold +10.9 ps
============================================= ================================================

The capture's, the gradient's and the pipe's registers are drawn across the
whole die by the memories and units that they talk to, so each gate heads a
tree of 240 to 285 ps that no tap on the register tree can balance. Their
RTL went back to release 1.1's, and only the window (1,372 flops) and the
write-back (295), which sit together in the north band with trees of about
115 ps, keep their gates. The plan's clock gating section and finding G10
of the design review record the change.

One more fault showed on the way: with the memory buffers and gates fed
straight from tree nets, their long input wires loaded a ``BUFx4`` of the
tree to 50.6 fF and 172 ps of slew, and the registers behind it came
118 ps late (u_status.head at 642.5 ps). Every hung input is now fed by a
tap buffer beside the tree net's driver.
