Top sign-off on the rebuilt layout
==================================

The top rebuilt with the denser power grid and the loopback inputs' shift
minimum (top-ir-1) was run through the whole sign-off once more, after the
pending row for its old setup miss was removed and its figures recorded::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS txeq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's whole run on the same GDS and RTL had passed before it
(``SIGNOFF PASS txeq_lane``, lane-route-1), and the flat timing of both
levels passes in both modes (flat-timing-1). These runs used the layouts in
the build folder as the flow left them. ``make signoff`` from a clean
checkout, which rebuilds every level before it signs off, has not been run
yet.
