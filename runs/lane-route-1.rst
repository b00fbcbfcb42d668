Lane routing, first netlist with driven clock pins
==================================================

The lane netlist of 24,812 cells (5,324 flops), synthesized against the
constraints that drive the clock pins with ``BUFx4f``, was taken from
placement through the clock trees, the global and detailed routes, fill,
the GDS and the hand-off views, with four threads. Each stage took under a
minute, and the whole back end about two and a half.

============================== ===========================================
Figure                         Value
============================== ===========================================
Setup, SS (sign-off)           +19.8 ps (``dac_valid``), TNS 0
Setup, SS, inside the lane     +27.6 ps (``u_bin_eq.p_vi_a4[17]``)
Hold, FF (sign-off)            +8.3 ps (an SI path), TNS 0
Hold at the DAC outputs, shift +31.6 ps at FF
core_clk insertion and skew    167 ps and 6.0 ps at SS, 103 ps and 7.2 ps
                               at FF
dac_clk insertion and skew     163 ps and 0.8 ps at SS, 94 ps and 0.8 ps
                               at FF
Hold buffers                   727, 1.3% of the cell area
SLVT share                     3.1% of the cells
Utilization                    62.0% (4,291 of 6,916 um2)
Static drop (sign-off)         0.47% on VSS, 0.42% on VDD, at 19.1 mW
Router violations, DRC         0, 0
Wire length                    89,208 um (M2 24,617, M3 33,688, M4
                               20,560, M5 10,342)
============================== ===========================================

Insertion, skew, hold-buffer share, SLVT share and utilization are from
``make check-lane-layout``. The rest is from the whole sign-off run on
``final.def`` and ``final.gds``.

Unbuffered ports
----------------

The first routed layout failed sign-off's ``electrical`` check because 54
ports met logic with no buffer between::

  fail port_buffers: 54 ports meet logic with no buffer or pad between:
  core_rst_n, dac_rst_n, frm_start, frm_valid, scan_out[0] and 49 more

Every input and output now gets a ``BUFx2`` before the clock tree (76 inputs
and 34 outputs), and the check passes.

DAC outputs in shift mode
-------------------------

The shift constraints time ``dac_data`` and ``dac_valid`` against the mean
arrival of ``scan_clk`` on the core tree, while the outputs leave from the
DAC tree, which was 67 ps earlier at FF. The first layout missed hold there
at every corner::

  fail output_hold/shift/FF: -0.032032 ns (at least 0),
  u_dac_port.dac_valid$_SDFF_PP0_/QN to dac_valid; 17 of 34 endpoints miss

Letting hold repair put delay cells on the outputs in shift mode broke their
functional budget of 290 ps from the ``dac_clk`` pin. A ``BUFx2`` costs about
2.8 times its FF delay at SS, and the repair needed six of them an output.
We delayed the DAC tree instead, with ``BUFx4f`` cells at its root (about 1.9
times their FF delay at SS), until it was within 15 ps of the core tree at
FF. Six cells did it, and the shift-mode repair now leaves these outputs
alone.

=================================== ============= ============== ===============
DAC outputs                         Plain tree    Delay cells    Delayed tree
=================================== ============= ============== ===============
Hold in shift mode, FF              -32.0 ps      met            +31.6 ps
Functional setup at SS              +127 ps       -118.2 ps      +19.8 ps
=================================== ============= ============== ===============

Sign-off gave the hold at the plain tree and both figures of the delayed
tree. The others are the flow's own, on the global routes for the plain
tree and extracted for the delay cells, since those layouts were not kept.

Placement and global route
--------------------------

The placed lane met setup by 26.0 ps with ideal clocks, at 60.3%, and its
worst paths were the twiddle multipliers of the inverse transform, as in
the earlier placements. Nothing there called for a change before the tree.

The global route closed without overflow, so no congestion report was
written, and the detailed route ended with no violation. Before repair on
the global routes the worst path was a product register of the inverse
transform's merge rotation, met by 7.1 ps::

  Startpoint: u_inv_transform.u_merge.u_rotate.mult_im[1]$_DFF_P_
  Endpoint: u_inv_transform.u_merge.u_rotate.prod_ri[27]$_DFF_P_
  7.1 slack (MET)

Repair took it to 11.1 ps, and the extracted layout reads 18.9 ps in the
flow against sign-off's 19.8 ps.

Sign-off
--------

The first whole run failed. Everything that needs the bench failed because
the lane's configuration had no models of the top's memories, which the
top's testbench instantiates, and no figures were recorded yet::

  ERROR bench        0 of 1 items passed, 2 s
          error run: the bench does not build: %Error-MODMISSING:
          rtl/txeq_frame_ram.sv:13:3: Cannot find file containing module:
          'fakeram_256x64'
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for txeq_lane
  SIGNOFF FAIL txeq_lane (not signed off): 20 passed; failed: bench,
  coverage, mutants, gatesim, power, ir, record

Once the bench was given the memory models, the second whole run on the
same layout passed and recorded its figures in ``runs/signoff.csv``::

  PASS  slack        30 of 30 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed, 682 s
  ir drop/VSS | 0.47229 % (at most 0.5), 3.31 mV at
  u_frame_builder.line[6][2]$_DFF_P_ (58.509, 103.68)
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS txeq_lane: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record

The worst drop lies at the east edge of the core. The M5 straps start
0.3 um inside the west edge at a 5.4 um pitch, so the last pair stands at
55 um and the east 4.3 um of the 59.8 um die have none. The 0.5% limit is
met with little to spare. Centring the straps in the core would halve the
longest run of the rails to a strap, which has not been tried.

Not checked: DRC outside the 36 of 72 windows that the deck ran on. Shift
mode is repaired after the tree and on the global routes, not after the
detailed route.
