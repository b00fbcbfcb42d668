First ECO stage
===============

Both levels now run an ECO stage on the routed database, between detailed
routing and fill (``flow/txeq_lane/eco.tcl``, ``flow/txeq/eco.tcl``, with the
shared procedures in ``flow/lib/eco.tcl``). It extracts the routed layout,
reads the SPEF at SS and FF, and reports the worst setup and hold paths of
each corner and the slew, capacitance and fanout violations, once in
functional mode and once in shift mode. Where something fails, it repairs
with every unchanged cell locked, takes the wires off the nets of new and
resized cells, routes them again and extracts once more, for up to three
rounds. Where nothing fails it copies the routed database unchanged and says
so in the log.

Run on the routed layout of commit 9668dc2 (the layout of release-1, which
this commit rebuilds byte for byte up to the routed DEF), with
``make layout-all check-eco-txeq_lane THREADS=4``, in 2 minutes.

On the routed levels
--------------------

Nothing failed at either level, so neither database changed
(``eco.odb`` equals ``route.odb``, and the final DEFs keep their checksums
``f1baa8c0...`` and ``c681e08b...``). From the logs::

  eco func before: setup 18.9 ps at SS, 140.2 ps at FF; hold 30.1 ps at SS, 8.8 ps at FF; 0 slew, 0 capacitance, 0 fanout violations
  eco func: nothing fails, nothing changed
  eco shift before: setup 5708.2 ps at SS, 5840.5 ps at FF; hold 30.1 ps at SS, 8.8 ps at FF; 0 slew, 0 capacitance, 0 fanout violations
  eco shift: nothing fails, nothing changed

The top, in the same form::

  eco func before: setup 21.5 ps at SS, 181.0 ps at FF; hold 31.0 ps at SS, 10.9 ps at FF; 0 slew, 0 capacitance, 0 fanout violations
  eco shift before: setup 5141.4 ps at SS, 5599.5 ps at FF; hold 31.0 ps at SS, 10.9 ps at FF; 0 slew, 0 capacitance, 0 fanout violations

===== ===== ======== =========================================================== ========
Level Mode  Check    Worst path                                                  Slack ps
===== ===== ======== =========================================================== ========
lane  func  setup SS ``u_dac_port.dac_valid`` to port ``dac_valid``              +18.9
lane  func  hold FF  ``u_inv_transform.out_im[14]`` to stage 3 ``line_im[3][9]`` +8.8
lane  shift setup SS ``u_out_stage.fifo_drop`` to port ``lst_fifo_drop``         +5708.2
lane  shift hold FF  as in functional mode                                       +8.8
top   func  setup SS shared transform ``u_rotate.mult_re[1]`` to ``prod_rr[18]`` +21.5
top   func  hold FF  ``u_window.product[9]`` to ``u_window.total[19]``           +10.9
top   shift setup SS ``u_lb_framer.in_data[24]`` to port ``scan_out[39]``        +5141.4
top   shift hold FF  as in functional mode                                       +10.9
===== ===== ======== =========================================================== ========

These figures come from the flow's own extraction and are close to
sign-off's (release-1: lane +19.8 and +8.3 ps, top +30.3 and +10.9 ps). The
top's setup reads 9 ps worse here than at sign-off, on a path inside the
shared transform. We did not trace that difference.

The planted case
----------------

``make check-eco-txeq_lane`` plants misses in a copy of the routed lane
(``tests/cases/eco/plant_misses.tcl``) and runs the stage on it. Every
planted change keeps the cell's footprint, so the wires still meet their
pins: 308 cells on the 20 worst setup paths go from LVT to RVT, 585 cells on
the 200 worst hold paths go to SLVT, and 18 clock leaf buffers in front of
the worst hold captures go from LVT to RVT. The target fails unless the
stage repairs both checks, ends with nothing failing and leaves no router
violation. It also stops the stage if any unchanged cell moved.

========================= =========== =========== ===========
Figure                    Planted     Round 1     Round 2
========================= =========== =========== ===========
Setup at SS               -269.0 ps   -64.9 ps    +9.5 ps
Hold at FF                -2.2 ps     +11.7 ps    +11.7 ps
Cells new or resized      --          872         169
Nets routed again         --          1,967       664
Router violations         --          0           0
========================= =========== =========== ===========

The first round sized and swapped Vt on the setup paths and added hold
buffers in free sites. The routed wires made the setup paths slower than the
repair's estimate, so a second round was needed. The whole case takes about
30 seconds.

Not run
-------

Sign-off was not run on the planted case, and the shift-mode round of the
case was not run, since only the functional misses were planted. The top's
stage has not yet met a failing check, so its repair branch has run only on
the lane.
