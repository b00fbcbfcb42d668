Hand-off views
==============

The chip team gets each level of the block as a set of views written from
the routed and extracted layout that sign-off judged. ``make views`` writes
them into ``build/views/txeq_lane/`` and ``build/views/txeq/``, checks the
abstracts and the constraints, and lists every file with its size and
SHA-256 sum in ``build/views/MANIFEST.txt``. Nothing under ``build/`` is
committed, so the manifest stands for the hand-off. The sessions are in
``scripts/write_views.tcl`` and the rules in ``flow/views.mk``. Each step
runs again only when the content of its inputs changes, as the layout
stages do.

Release 1.3 wrote the top's views from its patched top. From release 1.4
both levels' views come again from their own routed layouts
(``build/pnr/txeq`` and ``build/pnr/txeq_lane``), and ``make views-check``
reads the top's ports back beside the top's sign-off run
(``build/signoff/txeq``).

Views
-----

=================================== ==================================================
File (``LEVEL`` is ``txeq`` or      Contents
``txeq_lane``)
=================================== ==================================================
``LEVEL.gds``                       Layout; the top's holds the four lanes' layouts,
                                    and the memories' cells are empty
``LEVEL.lef``                       Abstract with signal and supply pins, every layer
                                    in use blocked over the die
``LEVEL_SS.lib``, ``_TT``, ``_FF``  Timing model at one corner, library
                                    ``LEVEL_SS`` and so on
``LEVEL.v``                         Routed netlist, without supply connections
``LEVEL.spef``                      Extracted parasitics, for SS, TT and FF alike
``LEVEL.func.sdc``, ``.shift.sdc``  Constraints of each mode as the timer holds them
``LEVEL.MODE.references.tsv``       Clock arrival of each reference register of the
                                    mode's constraints, early and late, at SS, TT, FF
``LEVEL.odb``, ``LEVEL.def``        Routed and filled database and DEF
``spares.tsv``                      Spare cells: instance, cell, place in um, a
                                    flop's clock net and the role of a spare that a
                                    change uses; the top's list holds the lanes'
                                    spares under ``u_laneN/``
=================================== ==================================================

The GDS, database, DEF and SPEF are the flow's final files, copied. The lane's
abstract is the one that the top was built with.

Abstracts
---------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer that a
level uses over its whole die, so the next level routes nothing across it,
and the pins stand inside that blockage as the lane's do at the top.

========== ======================== ==================== ====================
Level      Signal pins              Supply pins          Blocked
========== ======================== ==================== ====================
txeq_lane  M5, north and south      VDD, VSS: 11 M5      M1 to M5
           edges                    straps each
txeq       M4 west and east, M5     VDD, VSS: 30 M9      M1 to M9
           south                    straps each, 4 um
========== ======================== ==================== ====================

The top's M9 straps are where the chip's bumps connect. ``make views`` holds
each abstract to its netlist with ``scripts/check_abstract.py``: every port
has a pin shape, no other signal pin exists, power and ground pins have
shapes on the supply layer, and every pin layer is blocked.

Timing models
-------------

Each model is written in a session with only its corner loaded, because a
model written with several corners loaded takes the slow clock-to-output at
every corner, which hides hold at the next level. The constraints are the
functional ones, read with ``::timing_views`` set so that they leave out
their driving cells. The top's sessions read the kit at the model's corner,
the memories' typical view and the lane's model of the same corner.

Four properties of the models matter to whoever times the block from them:

- The clock-to-output arcs carry no OCV derate, while the setup and hold
  arcs were written with it. The chip's cell-delay derates (5% early and
  late, as in the block's own constraints) complete them, as the top's
  sign-off does for the lanes.
- Port budgets count from a register near the clock's mean arrival. A
  model has no such register, so its delays are counted from the clock port
  plus that register's arrival from the references table. The output paths
  then lose the credit for the clock path that the launching register
  shares with the reference register, and read pessimistic.
- A bound set with ``set_max_delay -ignore_clock_latency`` is not carried,
  because a model counts the clock latency into its arcs. This covers the
  raw resets, and ``scan_in`` and ``scan_out`` in functional mode. Those
  ports are timed with the netlist, the SPEF and the written constraints.
- Shift mode is not in the models, with one exception. The functional
  constraints false-path hold from ``scan_in``, since ``scan_en`` deselects
  every SI pin in that mode, and a model written from them would carry no
  hold arc on the scan inputs. In shift mode those arcs decide hold between
  the next level's scan ports and the chain heads behind them, and flat
  timing of the release 1.2 candidate missed it there by 4.3 ps at FF
  while the top's own timing, without the arcs, saw nothing. The models
  therefore keep every scan input's hold arc (``flow/lib/views.tcl``), and
  ``make views`` fails when the lane's flow or hand-off models lack one. An
  arc is measured to the level's own clock pin, which is the same pin in
  both modes.

Parasitics and corners
----------------------

The kit's extraction rules (``rcx_patterns.rules``) hold a single model
(``DensityModel 0``), so there is one RC corner. The flow extracts it once
in its final stage, and that SPEF serves SS, TT and FF. Sign-off extracts
its own for each corner, and in the run *Hand-off views, first build* its
three files were identical too. There its extraction and the flow's gave
the top's port groups slacks within 6 ps of each other, except the
``sts_*`` outputs, the resets and ``scan_out`` at SS, which differed by 17
to 21 ps.

Constraints
-----------

Each mode's constraints are read in a session with the extracted layout and
all three corners loaded, and written back with ``write_sdc``. The sign-off
helper that the project's constraints source turns every port budget into a
``-reference_pin`` on the register nearest the clock's mean arrival. With
three corners loaded it picks one register that serves all of them, so the
written file needs the helper no more, and it names a register inside the
block. Sign-off picks its register in each corner's session, so its budgets
can start a few picoseconds away from those in the written file.

``write_sdc`` ties every driving cell to the first corner's library, which
a session at another corner does not have, so that option is taken out.
``make views`` fails if a written file sources anything, names the helper
or its folder, or ties a driving cell to a library.

Checking the views
------------------

``make views-check`` times the top's ports from its SS and FF models and
its abstract, in one session, as the chip would see them. A wrapper
(``scripts/wrap_block.py``) instantiates ``txeq`` behind its own ports, and
``scripts/boundary_sdc.py`` turns the written functional constraints into
ones that count every port budget from the clock port, with the reference
register's late SS arrival on ``-max`` delays and its early FF arrival on
``-min`` delays, so that the session reads setup at SS and hold at FF. The
worst slack of each port group (``smp_*``, ``lb_*``, ``sts_*``,
``dac_data*``, ``dac_valid*``) must be met, and must be no more than 5 ps
better than the same group on the routed top of a sign-off run of the same
layout, timed as sign-off times it (one corner a session, sign-off's own
netlist and SPEF, the lane's models). The written constraints are also read
alone at SS and FF on the top's own netlist and SPEF.

Each check then fails on a broken copy (``tests/cases/views/``): the SS model
with one output arc 200 ps slower, the written constraints sourcing the
helper again or with a driving cell tied to the SS library, the top's
abstract without its VDD pin, and a Liberty session without its parasitics.
The run record *Hand-off views, first build* has the figures.

======================= ===================================================
Target                  Does
======================= ===================================================
``views``               Every view of both levels, the abstract and
                        constraint checks, and the manifest
``views-check``         The top's ports read back from its models beside
                        sign-off's, and the broken copies. It needs a
                        sign-off run of the same layout in
                        ``VIEWS_SIGNOFF``, by default the one that
                        ``make signoff`` leaves in ``build/signoff/txeq``
``views-drivers``       The lane's FF model written with the driving cells,
                        and a table of its arcs beside the flow's fast view
                        and the hand-off model
======================= ===================================================
