Hand-off views, first build
===========================

The views of both levels were written by ``make views`` from a full routed
build of commit a4939c4 (the top's ``final.def`` has SHA-256 c681e08b...),
and the top's ports were read back from its models by ``make
views-check`` beside a sign-off run of the same layout. Every target ended
with status 0 on the committed scripts (commit daac772).

=================================================================== ============ =========
Command                                                             Wall time    Status
=================================================================== ============ =========
``signoff run signoff/txeq.toml``      7 min 51 s   PARTIAL
``--only slack --out build/so/txeq``                                              (slack
                                                                                  PASS)
``make views``, empty views folder                                  3 min 25 s   0
``make views``, nothing changed                                     17 s         0
``make views-check``                                                4 min 33 s   0
``make views-drivers``                                              8 s          0
=================================================================== ============ =========

The top's sign-off run needed no run of the lane first. Its summary::

  PASS  slack        36 of 36 items passed, 336 s
  figures: period_ns=0.909 setup_slack_ns=0.030286 hold_slack_ns=0.010869

Its three parasitics files (``parasitics/SS.spef``, ``TT``, ``FF``) have the
same SHA-256 (3445ca79...), which bears out the single RC corner of the
kit's rules.

Manifest
--------

The top's part of ``build/views/MANIFEST.txt`` (the lane's has the same 13
kinds of file)::

  txeq/txeq.def                          82034305  c681e08b0e610ef1bd4dfdf17b3ee92cfa219ea41cbffa5ebe827cf52852c233
  txeq/txeq.func.references.tsv               460  df648fb5e7049b16b65e3d02a83cdccb1b3d423c0af9be72215926a05a560c7b
  txeq/txeq.func.sdc                       100162  cb3967fe03537c3cdb57af7c18f5a93cf18b9cd0d8144265ed5507f50b313ee9
  txeq/txeq.gds                         122390182  dee32a440774778853b660c005141d626eb57909a4c9189fd51cd61f0c310430
  txeq/txeq.lef                             48101  282bfa48794b911a10baceeb3b6151503f8dce8a577f20bb911c252102ecca96
  txeq/txeq.odb                         167784708  5379d42bec0ad7b805afa542899c9eee4fbeb49145385d7f176b4e526e503691
  txeq/txeq.shift.references.tsv              247  2710183dbdf47a550838672e9dce5495b07f8c5c48c4f1350c33c50f32c81626
  txeq/txeq.shift.sdc                      134099  6c34061e12d659b4235f2f4ffad46dd764048292e62be4169bae324cb7906d8d
  txeq/txeq.spef                         60712612  5e1cef992df4b33e71aa0383b962ddc190cbddb92ea6e9fd04aa93627087ff96
  txeq/txeq.v                            17342800  ba638b66bcb693672523624b00d6bae52dab40e5d0730b93c87b00d72345aac5
  txeq/txeq_FF.lib                         743862  cc36d9ff28450e3c83b2db27e8c34d3fafdc533878723c9b4ebedfb35e9953fa
  txeq/txeq_SS.lib                         767445  7468451a6916fe3ba0c998bdb9ebd3d48fb23471aae659fe44048c8448b9f328
  txeq/txeq_TT.lib                         736274  bb4832c42c29b3d33ff966486d8219e7b6ee50253a8409a1bac31726c340751e

Two builds from scratch gave the same sums for every model, netlist and
abstract. The top's GDS holds the four ``txeq_lane`` instances, and its
``txeq_lane`` cell has the same 228,231 shapes as the lane's own GDS. The
abstract check passed on both levels::

  pass  txeq size 301.104 x 168.480 um
  pass  295 of 295 ports have pin shapes on M4, M5
  pass  power pins (VDD): 30 shapes on M9
  pass  ground pins (VSS): 30 shapes on M9
  pass  obstructions on LVTN, LVTP, M1, M2, M3, M4, M5, M6, M7, M8, M9, RVTN, RVTP, SLVTN, SLVTP

The written functional constraints of the top name two reference
registers, one for ``core_clk`` (386.3 ps early and 455.2 ps late at SS,
237.7 and 277.3 ps at FF) and one for ``mon_clk``. A session with FF alone
loaded gave the same arrivals as the three-corner session.

The lane's models and the driving cells
---------------------------------------

The lane's FF model from ``make views`` is the same file as the flow's
``txeq_lane_fast.lib`` but for the library's name, since the flow's view
step also reads the constraints with ``::timing_views`` set. Written with
the driving cells (``make views-drivers``), it is again the same file.
Arcs at 20 ps of slew and 4 fF, in ps:

===================================== ====== ========== ======== ===============
Arc                                   Value  Flow fast  Views FF With drivers
===================================== ====== ========== ======== ===============
``dac_data[0]`` from ``dac_clk``      late   141.5      141.5    141.5
``dac_data[0]`` from ``dac_clk``      early  134.7      134.7    134.7
``wt_raddr[0]`` from ``core_clk``     late   165.0      165.0    165.0
``wt_ren`` from ``core_clk``          late   161.6      161.6    161.6
``wt_page_act`` from ``core_clk``     late   168.1      168.1    168.1
``frm_data[0]`` setup                        -15.9      -15.9    -15.9
``frm_data[0]`` hold                         51.5       51.5     51.5
``wt_rdata[0]`` setup                        -51.3      -51.3    -51.3
``wt_rdata[0]`` hold                         85.1       85.1     85.1
===================================== ====== ========== ======== ===============

So the layout tool's models do not count the clock port's driving cell
into their arcs, and the 25 ps that sign-off's notes give for that effect
does not appear here. In the lane's flat timing at FF, the ``BUFx4f`` on
``core_clk`` put 2.0 ps on the clock port.

Read-back beside sign-off
-------------------------

Worst slack of each port group in ps, from ``build/views-check/comparison.rpt``.
*Views* is the top's SS and FF models in the wrapper, *written* the written
constraints read alone on the top's own netlist and SPEF, and *sign-off*
the same groups on sign-off's netlist and SPEF, timed in OpenROAD one corner
a session:

============== ========= ======= ======== ========== ==========
Group          Check     Views   Written  Sign-off   Views less
                                                     sign-off
============== ========= ======= ======== ========== ==========
``smp_*``      SS setup  79.3    79.3     84.3       -5.0
``lb_*``       SS setup  445.7   445.7    452.5      -6.8
``sts_*``      SS setup  55.5    109.3    143.2      -87.7
``dac_data*``  SS setup  38.8    39.2     40.8       -2.0
``dac_valid*`` SS setup  32.1    32.5     34.0       -1.9
``smp_*``      FF hold   39.6    39.7     41.7       -2.1
``lb_*``       FF hold   74.6    74.6     76.4       -1.8
``sts_*``      FF hold   98.2    129.4    132.2      -34.0
``dac_data*``  FF hold   153.4   153.3    153.1      +0.3
``dac_valid*`` FF hold   157.4   157.4    157.1      +0.3
============== ========= ======= ======== ========== ==========

Where sign-off's own reports list the same path, the OpenROAD sessions
give its slack to the tenth of a picosecond: ``dac_valid3`` +34.0 and
``dac_data3[4]`` +40.8 at SS, ``lb_data[25]`` +452.5, ``scan_out[16]``
+166.7, and ``dac_data1[13]`` +153.1 for hold at FF.

The views read the inputs and the DAC outputs within 7 ps of sign-off, and
never more than 0.3 ps better. The ``sts_*`` outputs read far worse, and
sessions of ``scripts/check_port_timing.tcl`` run by hand (``PORT_VIEW=layout``,
SS) split the 87.7 ps as follows:

========================================================== ======== ==========
Timing of ``sts_*`` at SS                                  Slack    Step
========================================================== ======== ==========
Views: models and boundary constraints                     55.5
Written constraints, top's netlist and SPEF, layout tool   109.3    +53.8
Project constraints, same files, layout tool               101.8    -7.5
Project constraints, sign-off's netlist and SPEF,          121.6    +19.8
layout tool
The same in OpenROAD (sign-off)                            143.2    +21.6
========================================================== ======== ==========

The first step is the credit that the timer gives an output path for the
clock path that its launching register shares with the reference register
(45.2 ps on the path to ``sts_data[24]`` at SS), which a model cannot hold.
The second and fourth come from the register that the helper picks: on
sign-off's files at SS the layout tool picks
``u_adapt.u_gradient.u_transform.u_split.word_re[1]`` for ``core_clk``
where sign-off picks ``u_adapt.u_acc_pipe.s0_data[8]``, and an output
budget moves with the clock path that its register shares. The third step
takes sign-off's netlist and SPEF in place of the flow's. The two
extractions also differ by 20.6 ps on the resets and 17.0 ps on
``scan_out`` at SS, and by at most 6.0 ps on the other groups and checks.

Ports left out
--------------

The models cannot hold the bounds set with ``-ignore_clock_latency``. The
same read-back on those groups gave, at SS setup:

============== ======= ========== ======================================
Group          Views   Sign-off   Cause
============== ======= ========== ======================================
``*_rst_n*``   +770.3  +540.8     capture clock latency credited
``scan_in*``   +514.1  +254.4     the same
``scan_out*``  -142.1  +166.7     launch clock latency counted in
============== ======= ========== ======================================

They are left out of ``views-check`` and are timed with the netlist, SPEF
and written constraints, where they read as on the layout.

Faults found on the way
-----------------------

- The first read-back left every derate out of the boundary constraints,
  and read the DAC outputs 15.4 ps (``dac_data*``) and 14.6 ps
  (``dac_valid*``) better than sign-off at SS. A session on the routed top
  showed the cause: ``dac_data3[4]`` arrives at 332.9 ps with the 5% derates
  and 317.05 ps without, and the model's arc at the same slew and load is
  317.3 ps, so clock-to-output arcs are written without the derates. The
  boundary constraints now keep the global derates, which act on those arcs
  only, and the DAC groups agree within 2 ps.
- The written constraints first tied every driving cell to the SS kit
  library, and the session at FF stopped on them (``STA-0115 set_driving_cell:
  no library is named asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``). The library
  is now taken out, and ``make views`` fails on one.
- The first ``make views`` stopped in the constraints step on a Tcl
  ``regexp`` whose pattern began with a dash.

Broken copies
-------------

================================================= ==================================================
Copy                                              What the check printed
================================================= ==================================================
SS model, late ``sts_data[0]`` arc +200 ps        ``FAIL  sts_*  setup  SS  -106.0  sts_data[0]``
Written constraints sourcing the helper           ``views: ... sources or calls the sign-off helper``
Driving cell tied to the SS library               ``views: ... names one corner's library``
Top's abstract without ``PIN VDD``                ``FAIL  power pins (none): 0 shapes on M9``
Liberty step with its SPEF missing                ``views: input build/views-check/cases/missing.spef
                                                  is missing or empty``
================================================= ==================================================

Unchecked
---------

The TT models and all of the lane's models were not read back, and shift
mode is in no model. No router has placed the top's abstract, and neither
netlist was simulated or compared with the layout here. The written
constraints were read alone only in the layout tool, and sign-off has not
read them. The GDS was not checked beyond its cells and the lane's shapes.
