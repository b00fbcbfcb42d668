Static drop at the top, first grid change
=========================================

The top draws 160 mW at the typical corner (0.7 V), about 3.2 W/mm2 over
its 301 x 168 um. The chip feeds it from pads on the M9 straps, one every
40 um for each rail, and the top's share of the drop is 2.5% (17.5 mV). The
first full sign-off run of the routed top failed only the drop::

  fail drop/VDD 4.0091 % (at most 2.5), 28.1 mV at u_lane3 (246.624, 63.72)
  fail drop/VSS 5.598 % (at most 2.5), 39.2 mV at u_adapt.u_accum_ram.u_macro (296.384, 20.88)

Where the drop built up
-----------------------

Sign-off takes M8 and M9 at 0.4 ohm a square. Our straps there were 1.6 um
wide at a 20 um pitch for each rail, which covers 8% of each layer, so a pad's
current crossed up to 20 um of a 5 ohm strap before it reached the next
crossing. In the current files the largest currents sit on M9 next to the
pads (11.7 mA) and on M8 (6.8 mA), and the standard cells between the lanes
and memories already saw 6 to 14 mV.

The east edge is worse for VSS because the VSS pads stop at x = 264.54 um
(the next would be at 304.54, outside the die). The accumulator memory at
x = 296 um was fed along 32 um of M8 alone, and it draws 10 mW.

The lanes and the memories add a local drop at their pins. A lane draws its
19.1 mW at the middle of its M5 strap pins (y = 63.72 um), and each crossing
of those pins with our M6 has only two V5 cuts. With M6 every 5.4 um, the M5
pieces next to the middle carried 1.6 mA each way and a single crossing up
to 1.9 mA, which gave about 18 mV between our M6 and the lane's pin. The
weight memories, which join our M6 through their own M5 grid, showed 25 mV.

The change
----------

=========== ==================================== ==================================================
Layer       Before                               After
=========== ==================================== ==================================================
M6          0.288 um, 5.4 um pitch               0.288 um, 2.7 um pitch, six more pairs over the
                                                 lanes' middle rows, 1 um clear of the lanes' edges
M7          0.544 um, 10.8 um pitch              0.544 um, 5.4 um pitch
M8          1.6 um, 20 um pitch                  1.6 um, 5.4 um pitch
M9          1.6 um, 20 um pitch                  4.0 um, 10 um pitch, pads on the inner edges
=========== ==================================== ==================================================

M8 stays below 1.805 um, where the kit asks for two cuts on every via from
below, and the cut pitches of the V6 and V8 arrays are unchanged. M9 has
no width limit. The pads of the two rails lie 2.6 um apart modulo the 10 um
pitch (VDD at x = 7.14 + 40n, VSS at 24.54 + 40n), so 4 um is the widest
strap that keeps the 1 um wide-metal gap, and every pad then sits on a
strap's inner edge. The pad table in sign-off
was left as it is, because it matches the plan (a pad every 40 um for each
rail, on the M9 straps).

The first build of this grid put an M6 pair across the lanes' top and
bottom edges, where the router reaches the lanes' pins, and the detailed
route ended with 68 violations on M6 at y = 123.07 to 123.18 um and
4.2 to 4.4 um. Shifting the M6 pairs by 1.38 um leaves about 1 um of free M6
on both sides of each edge, and the next build routed clean.

We checked each candidate with an estimate in the layout tool at the
sign-off resistances and instance powers. It reproduced the accumulator
memory's 39.1 mV but put the lanes at only 9 mV against 28 mV, so it cannot
be trusted for the lanes' pins. It gave 10.9 mV for the chosen grid, and
showed that the denser M6 matters most for the memories (17 to 22 mV with
M6 at 5.4 um) and the denser M7 next (14 mV with M7 at 10.8 um).

Results
-------

========================== ====================== =======================
Figure                     Before                 After
========================== ====================== =======================
Drop on VDD                4.01% (28.1 mV)        1.41% (9.9 mV)
Worst VDD point            ``u_lane3``            ``u_weight_ram2``
Drop on VSS                5.60% (39.2 mV)        1.47% (10.3 mV)
Worst VSS point            ``u_accum_ram``        ``u_accum_ram``
Lane middles               24 to 28 mV            4 to 6 mV
Router violations          0                      0
M6 signal wire (um)        70,883                 66,944
M7 signal wire (um)        37,911                 39,522
Setup, func, SS            +31.4 ps               -11.0 ps
Hold, worst                -101.2 ps (shift)      +11.0 ps (FF)
========================== ====================== =======================

The after column is ``signoff run signoff/txeq.toml --only
power,ir,slack,routing,grid``. Power, ir, routing and grid pass. Slack
fails on one endpoint::

  fail setup/func/SS -0.011005 ns (at least 0), lb_data[2] to
  u_adapt.u_lb_framer.in_data[2]$_DFF_P_/D; 1 of 20067 endpoints miss

That path is an input port behind 21 hold buffers from the shift-mode
repair. The layout's own report had it at +13.8 ps after global routing and
-17.8 ps after the detailed route. We did not find out how much of this
comes from the denser M6 and M7 and how much from the other inputs of the
build. The lane was placed and routed again by the same make call, because
its placement script had changed since its last build, and the work tree
held uncommitted edits to the shift-mode constraints, which are also why
the shift-mode hold now passes. DRC, LVS, antenna and the other checks were
not run.

Loopback inputs in shift mode
-----------------------------

The one setup miss came from the shift-mode hold repair, which had put 21
delay cells on ``lb_data[2]``: the loopback registers sit on the short mon
tree, and against the core tree's mean a shift-mode hold check at 0 asked
for them. The shift constraints now give the loopback inputs a 200 ps
minimum, which the tester meets because it holds them while the chains
shift. After a rebuild from the clock tree, the whole sign-off run of the
top gave::

  FAIL  slack        36 of 37 items passed
          fail pending/setup/func/SS: nothing fails under the pending row txeq:slack:setup/func/SS: remove the row
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  figures: setup_slack_ns=0.016919 hold_slack_ns=0.010535 power_mw=160.11

The only failing item was the pending row itself, which had nothing left to
cover, so the row was removed.

============================ ============ ============
Figure                       Dense grid   With minimum
============================ ============ ============
Setup, func, SS              -11.0 ps     +16.9 ps
Hold, FF                     +11.0 ps     +10.5 ps
Worst drop                   1.47%        1.47%
============================ ============ ============

On the rebuilt layout ``make slvt-txeq`` counts 847 SLVT cells of 51,600,
1.6% of the top's own cells.

