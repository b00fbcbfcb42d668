Spare cells, first layouts
==========================

The first layouts of release 1.4 were built from the RTL with release 1.3's
``FIFO_DROPS`` change, with the spare groups of the plan's part on spare
cells inserted in each level's placement stage. Synthesis of the lane came
out byte for byte as release 1.2's (24,812 cells). The top's came to 37,829
cells, and its floorplan kept the outline: the north band stays at 44 um,
at 55% of the free rows.

Open clock pins
---------------

The first insertion left every spare flop's clock pin open, because it
skipped pins whose LEF use is ``CLOCK`` along with the supplies. A trial
sign-off run of the lane caught it::

  FAIL  structure    5 of 6 items passed, 53 s
          fail undriven: 49 undriven nets and pins not listed under [[allow]]
          what = "undriven": spare_000_flop.CLK, spare_001_flop.CLK, ...

With the clock pins joined, the lane's trial run passed every check (28),
with +19.6 ps of setup and +6.9 ps of hold, and equivalence saw no
difference from the spares.

Pattern
-------

A group's lattice point that falls off the rows moves to the nearest row
piece or is dropped, and a group is added wherever a row point is still
farther than the fill distance from every group. Two other rules were
tried at the top and dropped. Keeping only lattice points with a function
cell nearby, and adding groups beside cells rather than row points, left
the lattice at 37 to 56 groups and added 48 to 63 others, an irregular
pattern. Dropping a moved point within 1.5 pitches of a site thinned the
south strip but added more holes than it saved. The rule that stands gives
the lane 43 lattice groups and 6 added (pitch 10.68 um, 49 in all) and the
top 83 and 20 (pitch 14.96 um, 103), with the worst function cell 10.96 um
and 15.12 um from a group.

Spare flops on the top's tree
-----------------------------

With its 103 spare flops as sinks (96 on ``core_clk``, 7 on ``mon_clk``),
the top's core tree took 312 buffers, 271 of them leaves, against 239 and
175 in release 1.2, and every register arrived about 90 ps later::

  func  core_clk  slow  insertion 593.7 ps, skew 32.3 ps over both levels' registers
  shift scan_clk  slow  insertion 631.1 ps, skew 63.9 ps over both levels' registers
  FAIL  scan_clk at slow in shift mode: insertion 631.1 ps over 600.0

The same placed top was run through the tree stage three times:

=========================================== ================ ============== ===============
Spare flops on the core tree                Leaf buffers     Latency (ps)   Lanes' pins
=========================================== ================ ============== ===============
all 103                                     271              327 to 506     594 to 598
only the 90 with a register within 8 um     --               289 to 460     536 to 554
none                                        177              232 to 408     490 to 515
=========================================== ================ ============== ===============

Even the nearby flops cost 40 ps, so the top's spare flops now take their
group's low tie on the clock pin, and a fix joins one to its nearest leaf.
The lane's 49 spare flops stay on its tree, whose insertion did not move
(156.2 ps to the registers' mean at SS, 157.9 ps in release 1.2).

Timing
------

The first top with the spares and the merged RTL ended its route at
+13.6 ps of setup at SS, on the gradient's multipliers
(``u_adapt.u_gradient.product_image`` to ``sum_im[27]``). The routed ECO
stage now also repairs setup below this release's aim of 20 ps. On that
layout it changed 51 cells and routed 158 nets again for +25.5 ps, and a
trial sign-off run read +32.9 ps. With the tied flop clocks the route came
out at +24.0 ps, and the ECO stage found nothing to repair.

====================================== ========== ========= ========= ============
Top, SS setup and FF hold in ps        Setup      Hold      core_clk  scan_clk
                                                            (SS)      (SS)
====================================== ========== ========= ========= ============
release 1.2                            +23.1      +7.4      503.5     555.8
spare flops on the tree, before ECO    +13.6      +10.4     593.7     631.1
spare flops on the tree, after ECO     +25.5      +10.4     593.7     631.1
spare flops tied                       +24.0      +10.7     491.2     536.5
====================================== ========== ========= ========= ============

The flow's own final figures; insertion from ``make clocks-txeq``.

Hold cells
----------

The top with tied spare flops held hold cells to 7.71% of its own area
(7,988 cells, 609.9 um2), above this release's aim of 7% and against
6.90% in release 1.3. Most of them, 7,106 against 5,722 in release 1.2,
sit on the scan inputs of the top's registers, where ``core_clk`` now
spreads over 36.1 ps at FF against 25.1 ps in release 1.2. Setup repair
was not the cause: builds with a setup margin of 0 and 10 ps after the
tree had 7,924 and 7,855 hold cells at global route, against 7,862 at
20 ps. With the hold margin at 7 ps in place of 10 the top took 6,942
hold cells (6.78%) and ended at +30.6 ps of setup and +10.9 ps of hold at
FF in the flow's own figures.

=============================== =========== ========== ========= ===========
Top                             Hold cells  Share      Setup SS  Hold FF
=============================== =========== ========== ========= ===========
release 1.2                     6,734       6.87%      +23.1     +7.4
release 1.3 (patched top)       6,827       6.90%      +3.5      +7.4
hold margin 10 ps               7,988       7.71%      +24.0     +10.7
hold margin 7 ps                6,942       6.78%      +30.6     +10.9
=============================== =========== ========== ========= ===========

Slacks are the flow's own final figures, from the same report as the hold
cells.

Pins and the core tree
----------------------

That layout had let the pin placer move 198 of the top's 295 pins, the
loopback inputs by up to 21.5 um, since it placed them for the new
netlist. With every pin placed from release 1.2's places
(``flow/txeq/pins.tsv``) the tree builder filled its leaves to 25 to 27
registers in place of 45 to 47, took 292 leaves in place of 177 and set
every register about 80 ps later::

  func  core_clk  slow  insertion 577.1 ps, skew 42.8 ps over both levels' registers
  FAIL  scan_clk at slow in shift mode: insertion 632.6 ps over 600.0

The placements differed by the pins alone, and the pins by less than 1 um
for most of them, so the builder's choice of leaf size flips on small
changes. Given 48 registers a leaf, the same placement took 168 leaves:

=================================== ======== ============= ========== ========== =======
Top, flow's own figures             Leaves   core_clk SS   scan_clk   Hold       Setup
                                             insertion     SS, skew   cells      SS
=================================== ======== ============= ========== ========== =======
pins placed anew                    177      486.4         536.9,     6.78%      +30.6
                                                           85.9
release 1.2's pins                  292      577.1         632.6,     --         +24.8
                                                           92.0
release 1.2's pins, 48 a leaf       168      476.1         517.5,     6.65%      +30.6
                                                           71.6
=================================== ======== ============= ========== ========== =======

The second row's setup is after its ECO stage, which repaired 125 cells
from +7.6 ps.

Metal-only trial
----------------

``make spare-trial`` wires the spare inverter nearest the lane's
south-east corner in front of a DAC port register and routes the three
nets that changed on the routed lane::

  spare trial: spare_003_inv0 in front of u_dac_port.dac_data\[11\]$_DFFE_PP_/D, 1.9 um apart
  spare trial: 3 nets routed again
  PASS  frozen       5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed

Sign-off's frozen comparison with the released lane gave cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 3, with
ports, base layers, pins, pin order and outline kept. With the used spare
renamed it still passed, but counted one cell removed and one added, so a
fix keeps the spares' names.

Not checked
-----------

- The trial changes the function, so it ran only the layout checks, and
  its timing was not looked at.
- The tree builder's response to a few added sinks was measured on one
  placement only, so the 40 and 90 ps are one sample each. The leaf size
  of 48 was tried on one placement.
