Release 1.5
===========

Commit b93fe5a. A fresh clone of it, with an empty build folder, ran
``make -j3 signoff THREADS=4`` in 26 minutes, then ``make
views views-check THREADS=4``. The build synthesized release 1.4's top from
a copy of the RTL with ``eco/ro_write/rtl.patch`` taken off and the top of
record from ``rtl/``, laid out release 1.4's lane and top again, made the
metal-only change on the top and signed off the lane and the patched top
under sign-off's release bars::

  SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS txeq_ro_write: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4's final DEFs came out byte for byte (``make
check-released-defs``: lane ``c2b4db2070d1``, top ``c9028edd4d08``), and
the patched top's final DEF is ``532afb9ec325``, equal to our own last
build of the same commit and to the earlier clean build of commit 5e66c94.
Every own check that ``make signoff`` runs passed and failed on its
planted fault: the floorplan checks of the placed levels and of the patched
top, the top's pins, the lane's layout, the lane's ECO stage, the patched
top's back-end checks and clock insertion in both modes, the used-spares
list, the spare checks of both levels and of the patched top with its used
spares, the rule spacing of the changed nets, the GDS layer comparison,
the four-state runs, scan shift through all 40 chains, flat timing, the
path classes and the power check of both copies. ``make views
views-check`` wrote the hand-off views from the patched top and read its
ports back within their bounds (2 min 41 s)::

  pass  sts_*        setup  SS         64.5     125.4     154.8     -90.3  sts_valid, sts_valid
  views met and at most 5 ps better than sign-off: yes

The frozen comparison with release 1.4's final top passed all 17 items:
ports, pins, pin order, outline, base layers, placement, clock tree and the
held layers, with 0 cells added, removed, resized or moved and 32 nets
rerouted, and the goals passed. The documents that a build writes (path
classes, skew schedule, hold-cell table and the top's picture) were written
again from this build. The hold-cell table reads release 1.4's top as this
build made it, since the change adds no cell.

CI (``.ci/run`` with an empty HOME on a clean clone) passed on commit
70700e8 in 18 minutes, with all 33 mutant proofs as wanted. Later commits
change documents only. The CI run of the next landing (f59d6ec) failed
after 871 s in ``make tests-on-release-1.4``: the bench build of release
1.4's RTL stopped in the C++ compile, and the log kept only the compile's
last lines, so the cause was not printed. The disk that the builds share
had 3.3 GB free then, and a clean build of the CI checks takes about 4 GB;
a full disk is the likely cause, not a proven one. ``make
tests-on-release-1.4`` passed here on the same commit, and so did
``.ci/run`` on a clean clone of it with an empty HOME (15 minutes), once
older build folders were removed (53 GB free). Since then the bench script
prints the build log's first errors and the free space when a build fails,
and ``.ci/run`` prints the free space first.

An earlier clean build, of commit 5e66c94 before the vectors for the
mutant survivors, also ended with both levels at ``SIGNOFF PASS`` in 30
minutes and gave the same final DEFs and figures.

Mutants
-------

The ten draws of release 1.5 were run on the release's vectors, over the
register block and the top module (``signoff/txeq_changed.toml``) and over
the whole top (``signoff/txeq_ro_write.toml``), each at the default seed
and at seeds 1 to 4. Every draw meets both bars (26 of 30, and 14 of 20 in
control logic):

============== =========== =========== ==============
Seed           Changed,    Changed,    Whole top,
               all         control     all / control
============== =========== =========== ==============
default        27/30       18/20       30/30, 18/20
1              26/30       19/20       30/30, 19/20
2              27/30       20/20       27/30, 19/20
3              27/30       19/20       30/30, 18/20
4              28/30       20/20       27/30, 19/20
============== =========== =========== ==============

Before the new vectors the changed draw at seed 1 caught 25 of 30. The 32
survivors are 16 proved equivalent and 16 with a reason
(``tests/mutants/README.rst``). Of release 1.4's 35 survivors, 13 are now
proved, 5 caught and 17 stand with a reason.

Release 1.4 against 1.5
-----------------------

The change leaves every cell, the clock tree and the pins where release 1.4
put them, so the top's figures move only where the new nets run:

======================================== =================== ===================
Figure                                   Release 1.4         Release 1.5
======================================== =================== ===================
Top setup, SS (sign-off)                 +31.2 ps            +31.0 ps
Top hold, FF (sign-off)                  +9.8 ps             +9.8 ps
Flat setup and hold, both modes          +27.7, +6.9 ps      +27.7, +6.9 ps
Register block (class), hold at FF       +28.6 ps            +23.5 ps
ERRORS bit 9 set (new class)             --                  +480.8 ps setup,
                                                             +23.5 ps hold (FF)
ERRORS bit 9 read back (new class)       --                  +410.2 ps setup,
                                                             +102.9 ps hold (FF)
ID read (new class)                      --                  +158.0 ps setup,
                                                             +82.6 ps hold (FF)
core_clk insertion, skew (SS)            476.1, 36.8 ps      476.1, 36.8 ps
scan_clk insertion, skew (SS)            517.5, 71.6 ps      517.5, 71.6 ps
Hold cells, top's own area               6.65%               6.65%
Power, adapting copy                     136.76 mW           136.77 mW
Power, follower copy                     130.92 mW           130.93 mW
Nets rerouted, cells changed             --                  32, none
======================================== =================== ===================

Of the 344 class figures that both releases have (the path classes of the
top and the lane read flat), 61 moved, by at most 0.3 ps,
except the register block's hold, which the new one-gate path from
``reg_wr_valid`` into ``errors[9]`` now sets (28.6 to 23.5 ps at FF, 76.3 to
57.6 ps at SS), and the status outputs' shift hold at FF (116.7 to
111.8 ps). Setup of the register block is 148.2 and 148.1 ps.

Spares used and left
--------------------

The change took 14 of the top's 1,648 spares, from three of its 103
groups (``eco/ro_write/used_spares.tsv``):

=============== ========================================================= =================
Group and role  Spares                                                    Cells
=============== ========================================================= =================
047, set        ``inv0``, ``inv1``, ``nor20``, ``nor21``, ``xor2``,       8
                ``nand20``, ``oai21``, ``tielo`` (A of ``_42376_``)
037, id_decode  ``nand20``, ``nand21``, ``nor20``, ``inv0``               4
048, id_merge   ``or2``, ``and2``                                         2
=============== ========================================================= =================

The three groups keep 34 unused cells (9 in 047, 12 in 037, 14 in 048),
and 100 groups (1,600 cells) are untouched. All 103 spare flops are
unused. With the three groups left out the farthest function cell is
27.92 um from a group (``_44495_``, beside ``errors[9]``), past the plan's
aim of 25 um.

Masks
-----

``make gds-layers-ro-write`` compared release 1.4's and the patched top's
GDS files cell by cell. Only the top cell differs, on these layers:

=========== ======================= ===============================
Layer       Shapes                  Vias
=========== ======================= ===============================
M1          none                    VIA12: 58 placed, 46 removed
V1          --                      VIA12
M2          132 polygons differ     VIA12, VIA23
V2          --                      VIA23: 120 placed, 69 removed
M3          137 polygons differ     VIA23, VIA34
V3          --                      VIA34: 75 placed, 29 removed
M4          71 polygons differ      VIA34, VIA45
V4          --                      VIA45: 29 placed, 12 removed
M5          21 polygons differ      VIA45
=========== ======================= ===============================

M6 to M9, Pad and V5 to V9, and every layer below M1, are unchanged, so the
change needs the masks of M1 to M5 and V1 to V4.

What failed or went unchecked
-----------------------------

- The rule deck runs on a draw of 106 of the top's 527 windows. The
  release's own draw held 355 of the 417 wire shapes of the 32 changed
  nets. Five more runs of the deck alone on the same GDS, drawn with
  ``--seed 1`` to ``5``, all passed, and over the six draws every one of
  the 417 shapes lies in a checked window (``scripts/drc_windows.py``).
  The rest of the die was checked in those draws only.
- The router's report of the scratch route lists the widened held
  shapes' clashes (3,522). Only those on changed nets are read, and there
  are none.
- The clock rule's spacing of the changed nets rests on our own check,
  since sign-off's routing check holds rule nets to the LEF's spacing.
- Sixteen of release 1.5's survivors rest on a reason rather than a test or
  proof: shift-mode clock muxes and scan enables, counts of 1,024 completed
  epochs and more, and the monitor's reset synchronizer and clock on the
  falling edge.
- Release 1.4's records counted 37 survivors over its ten draws; the draws'
  tables list 35, which are all settled in ``tests/mutants/README.rst``.
- The proofs of nine survivors stay open after ten minutes each.
