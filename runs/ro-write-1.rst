Read-only write flag, first patched tops
========================================

The first runs of release 1.5's metal-only stage (the plan's part on
release 1.5) on release 1.4's routed top, built in the working folder from
release 1.4's databases. Trial runs of the patch and route steps, a few
seconds each, came before the plan's part was written, to see that the
held-net method routes at all. The goals in ``signoff/txeq_ro_write.toml``
were fixed before the first sign-off run below and not changed after it.

Netlist change
--------------

Release 1.4's netlist already holds ``u_regs.errors[9]``: synthesis keeps
every RTL register by name, and the bit's write-1 clear, reset and
read-back were all there, with nothing to set it. So the change needs no
spare flop. The patch step took 13 gates from the three nearest groups and
one group's low tie::

  eco: group set is spare group 047, 4.0 um from the centre of its 9 cells at (163.6, 138.3)
  eco: group id_decode is spare group 037, 14.8 um from the centre of its 4 cells at (173.1, 137.8)
  eco: group id_merge is spare group 048, 7.1 um from the centre of its 10 cells at (198.1, 131.5)
  eco: 13 spares used, 32 nets to route

The equivalence check of sign-off found the patched netlist equal to the
synthesized release 1.5 RTL, register by register (6 of 6 items).

Clock wires
-----------

The first route held every other net as a special net with its shapes as
they were. The router then kept only the layer's default 24 nm from the
clock wires, whose tree rule asks 48 nm on M4 and M5, and three changed
nets ran beside two clock branches for up to 14 um. The branch over the
register block took 2.0 fF of coupling and arrived about 4 ps later at SS.
A first sign-off run (not under the release bars, with the bench still on
release 1.4's vectors) passed frozen, goals, equivalence, timing and the
rule deck, but the top's slacks moved:

======================================== ============ ============
Figure                                   First route  Widened
======================================== ============ ============
Setup, SS (sign-off)                     +27.0 ps     +31.0 ps
Hold, FF (sign-off)                      +9.1 ps      +9.8 ps
Setup and hold in the flow's report      +27.9, +9.4  +30.6, +10.5
Changed nets closer than the rule        4            0
======================================== ============ ============

Release 1.4's top had +31.2 and +9.8 ps at sign-off, and +30.6 and
+10.5 ps in the flow's report. The scratch DEF now widens every shape of a
net with the tree's rule by the rule's extra spacing, so the router keeps
its distance. The widened shapes clash with their neighbours in the
router's own report (3,522 violations, none on a changed net), which the
route step reads for the changed nets only. ``held_nets.py spacing``
measures the final DEF and fails on the first route::

  FAIL  32 changed nets (1262 shapes) at least the rule's spacing from 69 nets with a non-default rule: _00296_ 24 from clknet_5_2_0__10378_ on M5 (rule 48), eco_ro_write_id_read_n 24 from clknet_4_1_0__10378_ on M4 (rule 48), ...
  pass  32 changed nets (1289 shapes) at least the rule's spacing from 69 nets with a non-default rule

With the widened route the patched top passed sign-off with ``--record``
(30 passed) after the release 1.5 vectors were committed, and its frozen
comparison found 0 cells added, removed, resized or moved and 32 nets
rerouted, against goals of 0 and at most 34.

Not checked
-----------

- The router's report of the widened route lists the held shapes' own
  clashes. Only those on changed nets are read, and sign-off's rule deck
  judges the final GDS.
- Sign-off's routing check holds nets with a non-default rule to the LEF's
  spacing, so the clock rule's spacing rests on our own check.
