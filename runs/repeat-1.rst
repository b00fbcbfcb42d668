Repeatable builds
=================

In release-1 the clean build put a repair buffer on each of the 68 lane DAC
outputs of the top, where the earlier top build had none. This record shows
that the flow repeats byte for byte from its checkout, and what the earlier
build depended on.

Two clean builds
----------------

Two fresh clones of commit 84aa6fb, each with an empty build folder, ran
``make -j2 layout-all THREADS=4`` side by side, from 15:14 to 15:21. Every
file compared below was the same in both, and the same as in the work
tree's own build folder, which had been built stage by stage over two
sessions:

=========================== ================== ==================
File                        ``txeq_lane``      ``txeq``
=========================== ================== ==================
``synth.v``                 ``a3be2f0726c1``   ``61072e4ae9dc``
``place.def``               ``64b5a8314398``   ``42a9be1e2a5b``
``route.odb``               ``0794622d7bbd``   ``dfde57ba0157``
``eco.odb``                 ``0794622d7bbd``   ``dfde57ba0157``
``final.def``               ``f1baa8c0d4ec``   ``c681e08b0e61``
``final.odb``               ``0a2373e4dedd``   ``5379d42bec0a``
``final.spef``              ``57ed79cb2989``   ``5e1cef992df4``
``final.gds``               ``af1ef4e81c00``   ``66de0a3c02f5``
=========================== ================== ==================

The figures are the first 12 hex digits of each file's SHA-256. An earlier
pair of clean builds, of a4939c4, also matched in every file but the top's
GDS, whose header held the time of writing. Both GDS writers now leave the
dates out (08b99a1). No step of the flow was found that does not repeat at
a fixed thread count, and every stage's input sums hold the thread count.

What the earlier build depended on
----------------------------------

A clean build of commit 175c86d, the one that recorded the earlier top's
sign-off (top-signoff-1), gave the same placed top DEF as today's builds
(``42a9be1e2a5b``). Its DAC path check then failed as release-1's first
attempt did::

  3      dac_valid3           55.1    268.9     39.9     95.0     15.1
  FAIL  lane at most 290 ps, top at most 89 ps, no negative slack

So the earlier layout could not be made again from its own commit. The
records of that build say why it could differ: it was made from a work tree
that held uncommitted edits to the shift constraints, and the top was built
again from the clock tree on stages kept from earlier runs (top-ir-1,
top-signoff-1). That build folder no longer exists, so we cannot name the
one input that differed. These candidates were tried and ruled out, each by
a clean build of 175c86d to the top's placement:

=========================================== ======================================
Candidate                                   Lane DAC outputs behind a repair buffer
=========================================== ======================================
As committed                                68 of 68
The routed lane's views in place of the     68 of 68
placed abstract at the detailed placement
The top synthesized against the lane's      68 of 68
slow view (the make variable then offered)
=========================================== ======================================

Thread count was ruled out by the two identical builds. The buffers come
from the placement's repair, and the tree stage now takes them out
(0ac4406), so the final layout no longer depends on them.

What is pinned now
------------------

- The synthesis of the top reads no lane view from the command line, so its
  netlist follows from the checkout alone.
- The kit's library files are sorted before the first is taken, so the
  choice never rests on a folder's order.
- The GDS files carry no dates.
- ``make signoff`` writes the commit and every uncommitted change that it
  saw to ``build/checkout.txt``, so a record can show that its layout came
  from a clean checkout.
