Power of release 1.1, adapting copy and follower
================================================

Release 1.1 (commit 3aacb2c, the clean build of its release record) was
measured with sign-off's own power check at TT on both workloads, each in a
run of its own::

  signoff run signoff/txeq.toml --only power -j 4 --out .../pw11-workload
  signoff run signoff/txeq.toml --only power -j 4 -D power_workload=+test=follower --out .../pw11-follower

The first is the bench's ``workload`` run, an adapting copy with one full
epoch inside sustained frames (the figure in ``runs/signoff.csv``). The
second is the new ``follower`` run: frames back to back with
``CTRL.adapt`` clear, a ``WT_LOAD`` (which swaps pages on its own) every
8,448 cycles, the adapting copy's epoch period in the workload rounded up
to a frame slot, and ``mon_clk`` running with ``lb_valid`` low. Both runs
last about 9.88 us. Each check took about 10 minutes and passed its 9
items::

  figures: power_mw=159.94     (workload)
  figures: power_mw=157.92     (follower)

``scripts/power_groups.py`` splits each figure by group from the check's
``power/instances.tsv`` and the routed netlist. Named cells (registers,
memories, hold cells, clock buffers) go to their group by name, and an
unnamed cell goes to the group of the first named cell that its outputs
reach, or to the clock tree if it drives a clock pin. The lanes count with
their own run's 19.1 mW, and each memory with its model's power plus the
fixed power that the limits give it for IR analysis (the "fixed" column).
The groups sum to sign-off's figure within 0.1%, or the script fails.

=================================== =========== ========= =========== =========
Group                               Workload    Fixed     Follower    Cells
                                    (mW)        (mW)      (mW)
=================================== =========== ========= =========== =========
lanes, 4 x 19.10                    76.41       76.41     76.41       4
weight memories, 4                  32.36       8.00      32.45       4
accumulator memory                  10.06       4.00      10.04       1
reference memory                    9.09        6.00      9.09        1
loopback memory                     9.09        6.00      9.09        1
clock tree                          5.70                  5.70        477
adaptation: gradient                5.97                  5.16        17,823
adaptation: window                  2.71                  1.91        6,681
adaptation: capture                 0.78                  0.77        1,311
adaptation: accumulator pipe        0.71                  0.47        1,767
adaptation: weight out              0.48                  0.43        971
adaptation: sequencer               0.12                  0.12        197
loopback FIFO and framer            0.50                  0.49        1,678
status                              2.05                  2.00        6,457
weight writer                       1.59                  1.59        4,047
packet decoder                      0.72                  0.72        513
sample input                        0.63                  0.63        366
registers                           0.16                  0.16        468
hold cells                          0.43                  0.30        5,892
scan clock trunk and branches       0.01                  0.01        44
ports and unattributed              0.41                  0.38        1,267
total                               159.94                157.92
=================================== =========== ========= =========== =========

The breakdown confirms the estimate behind the clock gating plan, with one
correction: the memories have twelve clock pins, not eleven. Each costs
2.96 mW of the model's internal power in every cycle (5.92 mW for a weight
or accumulator memory, 2.96 for a frame memory), and that power barely
moves between the two runs, because the models charge the clock and not
the access. The adaptation's five units take 8.74 mW in the follower, which
adapts nothing, against 10.65 in the workload: most of it is the internal
power of clock pins. The clock tree's 5.70 mW is the same in both runs.
The 15% that the follower must save on 157.92 mW is 23.7 mW, so it must
reach 134.23 mW or less.

Left unmeasured
---------------

The memories' figures come from their typical-only models, and the lanes'
from the lane's own workload, which does not change with the top's run.
Power is computed from a simulation without cell delays, so glitches are
left out, and only at TT, sign-off's default corner. Unnamed logic is
attributed by the first named cell that its outputs reach, which puts
shared logic in one group only. The mode ports and the scan clock were
not exercised (shift mode is not measured). No figure was taken from a
run of an adapting copy between epochs other than the workload's own idle
stretches.
