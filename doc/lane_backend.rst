Lane layout after placement
===========================

The placed lane (``doc/layout.rst``) is given its clock trees, repaired,
routed, filled and streamed by ``flow/txeq_lane/cts.tcl``, ``route.tcl``
and ``finish.tcl``, with shared procedures in ``flow/lib/backend.tcl``.
Every step after placement loads the slow (SS) and fast (FF) libraries of
all three Vts, so that repair sees setup at SS and hold at FF in one
session. Repair keeps off SLVT, as placement does.

Stages
------

Each stage saves its database under ``build/pnr/txeq_lane/`` and runs again
only when the content of its inputs changes, as the stages up to placement
do.

============ ===================== ===============================================
Stage        Database              Does
============ ===================== ===============================================
cts          ``tree``, ``cts``     port buffers, clock trees, DAC tree delay,
                                   setup and hold repair, then hold in shift mode
groute       ``global``,           global route, repair on its routes, then hold
             ``groute``            in shift mode with incremental routes
route        ``route``             detailed route
eco          ``eco``               extracted timing in both modes, repair of what
                                   fails with other cells locked, routes mended
final        ``final``             fill, DEF, extraction, timing at both corners,
                                   clock arrivals
views        ``views.done``        abstract LEF and the three timing views
gds          ``final.gds``         the DEF streamed with the kit's cell layouts
============ ===================== ===============================================

=========================== ======================================================
Target                      Does
=========================== ======================================================
``cts-txeq_lane``           Through the clock tree
``groute-txeq_lane``        Through the global route, to be judged before the
                            detailed route
``route-txeq_lane``         Through the detailed route
``eco-txeq_lane``           Through the ECO stage
``check-eco-txeq_lane``     The ECO stage on a copy with planted setup and hold
                            misses, which it must mend
``finish-txeq_lane``        Final database, DEF, GDS and hand-off views
``check-lane-layout``       The figures below on the routed lane, and the broken
                            copies that the checks must fail
``picture-txeq_lane``       ``doc/layout/txeq_lane_routed.png``
=========================== ======================================================

Clock trees
-----------

Both trees are built from LVT buffers (``BUFx4f`` to ``BUFx12f``) with clock
wires priced on M5, a skew bound of 40 ps and a sink slew of 60 ps at SS,
which keeps the clock pins well inside sign-off's 60 ps at the typical
corner. The core tree reaches its 5,269 registers in about 167 ps at SS.

In shift mode ``scan_clk`` drives both trees, and the shift constraints time
``dac_data`` and ``dac_valid`` against the core tree's mean arrival. The
plain DAC tree (55 registers) is about 67 ps earlier than the core tree at
FF, so those outputs would miss hold there by some 30 ps. Delay cells on the
outputs do not fit: a chain of ``BUFx2`` costs about 2.8 times its FF delay
at SS, and 40 ps at FF would take over 110 ps of the outputs' 290 ps
functional budget, whose slack is about 120 ps. Buffers at the root of the
DAC tree cost only about 1.9 times their FF delay at SS, so ``BUFx4f`` cells
are added there until the DAC tree is within 15 ps of the core tree at FF.
That takes six cells, and on the global routes the flow then reads about
10 ps of slack at the DAC outputs in either mode. The shift-mode hold
repair is told to leave these outputs alone, so that it does not add delay
cells that the functional budget cannot carry.

========================= =========== ===========
DAC tree                  FF          SS
========================= =========== ===========
Plain                     about 29 ps about 57 ps
With six root buffers     94 ps       163 ps
========================= =========== ===========

Repair
------

Setup is repaired with 10 ps of margin and hold with 10 ps, after the tree
and again on the global routes. ``scan_en`` is freed while repairing, so
that every SI path gets its hold repair on the same trees that shift mode
uses. A separate session then repairs hold in shift mode alone, because
only its constraints time ``scan_in`` and ``scan_out`` against the core
tree's mean arrival.

ECO stage
---------

After the detailed route the ECO stage times the extracted layout at SS and
FF, first in functional mode and then in shift mode, and repairs only what
fails: setup, hold, slew, capacitance and fanout. Every unchanged cell is
locked while new and resized cells are legalized, and only the nets on
their pins lose their wires and are routed again. It may swap to SLVT,
which moves no cell. It repeats for up to three rounds, each with a new
extraction, and where nothing fails it passes the routed database on
unchanged and says so in ``eco.log``. A violation that a later change
brings is mended here rather than by placing again. The first runs are
recorded in ``runs/eco-1.rst``.

Every input and output gets a ``BUFx2`` before the tree, because sign-off
wants a buffer at each port that switches.

Hand-off views
--------------

The views are written from the extracted final layout, each corner in a
session of its own with ``::timing_views`` set, so that the constraints
leave out their driving cells, and with the hold arcs of the scan inputs
kept for shift mode (document Hand-off views, Timing models, gives the reason). Their
names are those that the top's sign-off configuration reads.

========================== ==============================================
File                       Contents
========================== ==============================================
``txeq_lane.lef``          Abstract, occupied layers blocked
``txeq_lane_slow.lib``     Timing at SS, library ``txeq_lane_slow``
``txeq_lane_fast.lib``     Timing at FF, library ``txeq_lane_fast``
``txeq_lane_typical.lib``  Timing at TT, library ``txeq_lane_typical``
``final.def``              Routed and filled layout
``final.gds``              The same, with the kit's cell layouts
========================== ==============================================

Note that the placement stage writes ``txeq_lane.lef`` and
``txeq_lane_slow.lib`` under the same names from the placed lane, so the
top reads whichever was written last.

Checks
------

Sign-off does not measure the figures below, so ``check-lane-layout``
measures them on ``final.def`` and on the clock arrivals that the final
stage writes. It also makes broken copies of both files
(``tests/cases/lane_layout/make_bad_inputs.py``) and fails unless each check
fails on its copy.

=============================== ================================ =================================
Figure                          Limit                            Broken copy
=============================== ================================ =================================
Utilization (cells, taps and    62% within one point             a fifth of the rows taken away
buffers over the core)
SLVT share of the cells         at most 25%                      every third cell made SLVT
Hold buffers (``hold*``)        under 8% of the cell area        every buffer and inverter named
                                                                 as a hold buffer
Insertion delay per clock       at most 600 ps                   the core tree 450 ps later at SS
Skew per clock                  at most 100 ps                   one DAC register 150 ps early
=============================== ================================ =================================

Fill and taps are left out of the cell count for the SLVT share, and fill
out of every area. Insertion is the latest late arrival at a register clock
pin. Skew is taken between the midpoints of early and late arrival, so that
the 5% derates do not count twice. Both are judged at SS and at FF.

Closure by path class
---------------------

``make path-classes`` sorts the routed lane's paths into classes and gives
the worst slack of each in both modes, for setup at SS and for hold at SS
and at FF. Each class is a query on the lane's netlist: the weight read from
the ``wt_rdata`` pins into the multiplier input registers, the weight
address, the complex multipliers and the one-word feedback of each
transform, the bin equalizer's multipliers, each group of boundary pins,
the DAC FIFO crossings and the scan chains. The lane is timed from the
netlist and SPEF of its own sign-off run, with its own constraints. The
document Slack by path class lists the queries and every figure, and the
figures here are from run path-classes-1.

In functional mode at SS the DAC outputs are the closest class (+19.8 ps at
``dac_valid``), followed by the multipliers of the bin equalizer and of both
transforms (+27.6 to +29.4 ps). The weight read keeps +515.8 ps at the
lane's pins, because the constraints let ``wt_rdata`` arrive 250 ps after
the clock and the data go through one input buffer into ``u_bin_eq.m_wr``,
``m_wi``, ``m_vr`` and ``m_vi``.

Only the scan chains come within 10 ps of zero, in hold at FF in both
modes: +8.3 ps from ``u_inv_transform.word_re[2]`` to the SI pin of
``u_bin_eq.q_im[11]``. The hop has no cell, so the launching register's
31 ps of clock to output is all that covers the capture clock, which is
timed 15.7 ps after the launch clock at FF with the derates, and the 6.9 ps
hold time. The 10 ps of hold uncertainty is given back by the removal of
common-path pessimism. Hold repair last ran on the global routes with its
10 ps margin, and the detailed routes took the hop to 8.9 ps in the flow's
own final timing and to 8.3 ps at sign-off's extraction. One hold cell on
that SI pin, such as the ``BUFx4`` that repair uses elsewhere (about 16 ps
at FF), or a chain order that puts the two registers on one clock leaf
would move it clear. SI is selected only while the chains shift, at 10 ns,
so neither costs setup.
