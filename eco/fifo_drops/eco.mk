# Release 1.3: the FIFO_DROPS register as an ECO on release 1.2's routed top

ECO_NAME := fifo_drops
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/*.patch))

# Patched copy of the RTL and the testbench
# The released sources stay as they are, so that make still builds release
# 1.2's databases from them.
.PHONY: eco-rtl
eco-rtl: $(ECO_SRC)/patched.sha256

$(ECO_SRC)/patched.sha256: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/macros/*.v) tb/txeq_tb.sv FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(filter-out FORCE,$^) > $(ECO_BUILD)/patched.new
	@if ! cmp -s $(ECO_BUILD)/patched.new $@; then \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
	  mv $(ECO_BUILD)/patched.new $@ && echo "eco-rtl: $(ECO_PATCHES) applied in $(ECO_SRC)"; \
	else rm $(ECO_BUILD)/patched.new; fi

# Patch of the released top's final database
# Every stage reads release 1.2's databases and writes only into its own
# folder, and the released levels are never touched.
ECO_PNR := $(PNR)/txeq-fifo-drops
ECO_SYNTH := $(ECO_BUILD)/synth
eco_env = $(top_backend_env) FLOW_OUT=$(ECO_PNR)
eco_shift_env = $(top_shift_env) FLOW_OUT=$(ECO_PNR)
ECO_LEFS := $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef
ECO_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT,\
  $(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))

$(ECO_PNR)/start.odb: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ECO_PNR)/nets.txt $(ECO_PNR)/start_cells.txt &: $(ECO_PNR)/start.odb flow/txeq/fifo_drops.tcl flow/lib/eco_patch.tcl
	$(eco_env) FLOW_STEP=nets $(call layout_run,$(ECO_PNR)/nets.log,flow/txeq/fifo_drops.tcl)

$(ECO_PNR)/patch.tcl: $(ECO_SYNTH)/synth.v $(ECO_SYNTH)/diff/differ.txt $(TOP_NETLIST) $(ECO_PNR)/nets.txt \
    scripts/eco_cones.py $(LANE)/txeq_lane.lef
	python3 scripts/eco_cones.py --released $(TOP_NETLIST) --patched $(ECO_SYNTH)/synth.v \
	  --differ $(ECO_SYNTH)/diff/differ.txt --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) \
	  --database-nets $(ECO_PNR)/nets.txt --tcl $@ --report $(ECO_PNR)/patch.rpt

$(ECO_SYNTH)/diff/differ.txt: $(LANE_SLOW_VIEW)

# The diff's diagnosis needs free cores (tools/tools.mk), so in make signoff
# the lane's sign-off run waits for it
signoff-txeq_lane: | $(ECO_SYNTH)/diff/differ.txt

# New cells placed with every start cell locked, new registers on the
# clock and chains of their neighbours, the touched nets routed again
$(ECO_PNR)/route.sha256: $(ECO_PNR)/start.odb $(ECO_PNR)/patch.tcl $(TOP_BACKEND_INPUTS) flow/lib/eco_patch.tcl \
    flow/txeq/fifo_drops.tcl FORCE
	$(input_sums)
$(ECO_PNR)/route.odb: $(ECO_PNR)/route.sha256
	$(eco_env) FLOW_STEP=patch PATCH_TCL=$(ECO_PNR)/patch.tcl \
	  $(call layout_run,$(ECO_PNR)/patch.log,flow/txeq/fifo_drops.tcl)
	@grep -h "^eco patch" $(ECO_PNR)/patch.log | grep -v " on the clock of " 

# Timing repair in both modes, by the patch's own cells
$(ECO_PNR)/eco.sha256: $(ECO_PNR)/route.odb $(TOP_BACKEND_INPUTS) flow/lib/eco.tcl flow/lib/eco_patch.tcl \
    flow/txeq/fifo_drops.tcl FORCE
	$(input_sums)
$(ECO_PNR)/eco.odb: $(ECO_PNR)/eco.sha256
	$(eco_env) FLOW_STEP=func $(call layout_run,$(ECO_PNR)/eco.log,flow/txeq/fifo_drops.tcl)
	$(eco_shift_env) FLOW_STEP=shift $(call layout_run,$(ECO_PNR)/eco.shift.log,flow/txeq/fifo_drops.tcl)
	@grep -h "^eco" $(ECO_PNR)/eco.log $(ECO_PNR)/eco.shift.log
	@touch $@

$(ECO_PNR)/final.sha256: $(ECO_PNR)/eco.odb $(TOP_BACKEND_INPUTS) flow/txeq/finish.tcl FORCE
	$(input_sums)
$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.spef &: $(ECO_PNR)/final.sha256
	$(eco_env) $(call layout_run,$(ECO_PNR)/final.log,flow/txeq/finish.tcl)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.def $(LANE)/final.gds scripts/merge_gds.py
	TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt IN_DEF=$(ECO_PNR)/final.def IN_LEFS="$(TOP_LEFS)" \
	  IN_GDS="$(TOP_CELL_GDS) $(LANE)/final.gds" \
	  ALLOW_EMPTY="fake.*" OUT_GDS=$@ DESIGN=txeq \
	  $(call gds_run,$(ECO_PNR)/gds.log,scripts/merge_gds.py)

.PHONY: eco-patch eco-route eco-final eco-gds
eco-patch: $(ECO_PNR)/patch.tcl
eco-route: $(ECO_PNR)/route.odb
eco-final: $(ECO_PNR)/final.odb
eco-gds: $(ECO_PNR)/final.gds

# The project's own checks on the patched top
# The same scripts and limits as on the released top, read from the patched
# database and from the patched top's sign-off run. The planted faults that
# each script must fail on are run on the released top only.
ECO_REPORTS := $(ECO_PNR)/reports
ECO_SIGNOFF := $(SIGNOFF_OUT)/txeq_fifo_drops
eco_report_env = $(eco_env) DB_FILE=$(ECO_PNR)/final.odb SPEF_FILE=$(ECO_PNR)/final.spef
eco_insertion_run = $(eco_report_env) MODE=$(1) CORNER=$(2) LANE_VIEW=$(3) SDC_FILE=constraints/txeq.$(1).sdc \
  REPORT=$(4) $(call layout_status,$(5),scripts/clock_insertion.tcl)

.PHONY: eco-backend eco-floorplan eco-scansim eco-xprop eco-flat eco-classes eco-checks

# Channels, clocks in both modes, the skew schedule, the hold-cell share,
# the DAC paths, the SLVT share and the insertion of every clock pin
eco-backend: $(ECO_PNR)/final.odb $(ECO_PNR)/final.def
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/check_channels.py $(ECO_PNR)/final.def --lef $(LANE)/txeq_lane.lef > $(ECO_REPORTS)/channels.rpt \
	  || { cat $(ECO_REPORTS)/channels.rpt; exit 1; }
	$(eco_report_env) MODE=func $(clock_limits) REPORT=$(ECO_REPORTS)/clocks.rpt \
	  $(call layout_run,$(ECO_REPORTS)/clocks.log,scripts/clock_report.tcl)
	$(eco_report_env) MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) $(clock_limits) REPORT=$(ECO_REPORTS)/clocks.shift.rpt \
	  $(call layout_run,$(ECO_REPORTS)/clocks.shift.log,scripts/clock_report.tcl)
	$(eco_report_env) OFFSET_LIMIT=120 LEAST_EARLY=30 REPORT=$(ECO_REPORTS)/skew_schedule.rpt \
	  $(call layout_run,$(ECO_REPORTS)/skew_schedule.log,scripts/skew_schedule.tcl)
	$(eco_report_env) SHARE_LIMIT=$(HOLD_SHARE_LIMIT) REPORT=$(ECO_REPORTS)/hold_share.rpt \
	  $(call layout_run,$(ECO_REPORTS)/hold_share.log,scripts/hold_share.tcl)
	$(eco_report_env) LANE_SHARE=290 TOP_SHARE=89 REPORT=$(ECO_REPORTS)/dac_paths.rpt \
	  $(call layout_run,$(ECO_REPORTS)/dac_paths.log,scripts/dac_paths.tcl)
	python3 scripts/check_routed_cells.py $(ECO_PNR)/final.def --judge slvt \
	  --lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef > $(ECO_REPORTS)/slvt.rpt \
	  || { cat $(ECO_REPORTS)/slvt.rpt; exit 1; }
	@rm -f $(ECO_REPORTS)/clock_insertion.rpt
	@for session in func.SS func.FF shift.SS shift.FF; do \
	  mode=$${session%.*}; corner=$${session#*.}; \
	  view=$(LANE_SLOW_VIEW); if [ $$corner = FF ]; then view=$(LANE_FAST_VIEW); fi; \
	  $(call eco_insertion_run,$$mode,$$corner,$$view,$(ECO_REPORTS)/insertion.$$session.rpt,$(ECO_REPORTS)/insertion.$$session.log) \
	    || { tail -n 20 $(ECO_REPORTS)/insertion.$$session.log; exit 1; }; \
	  cat $(ECO_REPORTS)/insertion.$$session.rpt >> $(ECO_REPORTS)/clock_insertion.rpt; \
	done
	@cat $(ECO_REPORTS)/channels.rpt $(ECO_REPORTS)/clocks.rpt $(ECO_REPORTS)/clocks.shift.rpt \
	  $(ECO_REPORTS)/skew_schedule.rpt $(ECO_REPORTS)/hold_share.rpt $(ECO_REPORTS)/dac_paths.rpt \
	  $(ECO_REPORTS)/slvt.rpt $(ECO_REPORTS)/clock_insertion.rpt

# Floorplan and scan targets, on the patched top's final DEF, and once on a
# copy whose two scan enable nets are joined, which must fail
eco-floorplan: $(ECO_PNR)/final.def $(LANE)/placed/txeq_lane.lef
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/check_floorplan.py txeq $(ECO_PNR)/final.def --lef $(LANE)/placed/txeq_lane.lef \
	  > $(ECO_REPORTS)/floorplan.rpt || { cat $(ECO_REPORTS)/floorplan.rpt; exit 1; }
	@cat $(ECO_REPORTS)/floorplan.rpt
	python3 tests/cases/floorplan/make_bad_def.py $(ECO_PNR)/final.def $(ECO_REPORTS)/floorplan_joined.def \
	  --join-nets net5751 net5627
	@if python3 scripts/check_floorplan.py txeq $(ECO_REPORTS)/floorplan_joined.def --lef $(LANE)/placed/txeq_lane.lef \
	  > $(ECO_REPORTS)/floorplan_joined.txt; then echo "check missed a scan enable net with 48 loads"; exit 1; fi
	grep "FAIL  scan_en is buffered: widest net has 48 loads" $(ECO_REPORTS)/floorplan_joined.txt

# Scan shift through every chain at its new length, and the four-state run,
# on the netlist of the patched database
ECO_SCANSIM := build/scansim-eco
eco-scansim: $(ECO_PNR)/final.odb
	$(MAKE) scansim-txeq SCANSIM=$(ECO_SCANSIM) SCAN_DB_txeq=$(ECO_PNR)/final.odb SCAN_DB_txeq_lane=$(LANE)/place.odb

eco-xprop: eco-scansim
	$(MAKE) xprop-netlist XPROP=build/xprop-eco XPROP_TOP_NETLIST=$(ECO_SCANSIM)/txeq/netlist.v \
	  XPROP_BINDS=tests/xprop/bind_layout_gates.sv

# Flat timing and the path classes, from the patched top's sign-off run
eco-flat: $(ECO_SIGNOFF)/report.json
	$(MAKE) flat-timing FLAT=build/flat-timing-eco FLAT_TOP=$(ECO_SIGNOFF)

# The patch's detailed route took 50 ohms off the route of lane 2's
# wt_rdata[45], so the planted load that must fail the weight read is 1.5 pF
# there, against 1 pF on the released top.
eco-classes: $(ECO_SIGNOFF)/report.json
	$(MAKE) path-classes CLASSES=build/path-classes-eco CLASSES_TOP=$(ECO_SIGNOFF) CLASSES_SLOW_PF=1.5

eco-checks: eco-backend eco-floorplan eco-scansim eco-xprop

# The frozen table of the sign-off configuration, written from the patch
# run. The committed copy must equal the one that the build writes.
ECO_FROZEN := signoff/txeq_fifo_drops.frozen.toml
$(ECO_BUILD)/frozen.toml: $(ECO_PNR)/route.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --removed $(ECO_PNR)/patch.removed.txt --patch $(ECO_PNR)/patch.tcl \
	  --start $(TOP)/final.def --out $@

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/frozen.toml
	cp $< $(ECO_FROZEN)

eco-frozen-check: $(ECO_BUILD)/frozen.toml
	@cmp -s $< $(ECO_FROZEN) || { echo "FAIL $(ECO_FROZEN) differs from the patch run's $<:"; \
	  diff $(ECO_FROZEN) $< | head -n 10; exit 1; }
	@echo "eco-frozen-check: $(ECO_FROZEN) as the patch run writes it"

# Documents from the patched top, which the chip takes from release 1.3:
# the skew schedule, the hold-cell table and the pictures. RUN names the run
# whose figures they give. The tree stage and the build without memory
# offsets, which the hold-cell table compares, are release 1.2's, since the
# patch leaves the tree as it was.
.PHONY: eco-skew-schedule-doc eco-hold-share-doc eco-pictures
eco-skew-schedule-doc: $(ECO_PNR)/final.odb
	$(need_run)
	@mkdir -p $(ECO_REPORTS)
	$(eco_report_env) OFFSET_LIMIT=120 LEAST_EARLY=30 REPORT=$(ECO_REPORTS)/skew_schedule.rpt \
	  DOC=doc/skew_schedule.rst OFFSET_CONFIG=signoff/txeq_fifo_drops.toml RUN=$(RUN) \
	  DOC_COMMAND="make eco-skew-schedule-doc RUN=$(RUN)" \
	  $(call layout_run,$(ECO_REPORTS)/skew_schedule.doc.log,scripts/skew_schedule.tcl)
	@cat $(ECO_REPORTS)/skew_schedule.rpt

eco-hold-share-doc: hold-share-txeq $(ECO_PNR)/final.odb $(LANE)/final.def
	$(need_run)
	@mkdir -p $(ECO_REPORTS) $(LANE_REPORTS)
	$(eco_report_env) SHARE_LIMIT=$(HOLD_SHARE_LIMIT) REPORT=$(ECO_REPORTS)/hold_share.rpt \
	  $(call layout_run,$(ECO_REPORTS)/hold_share.log,scripts/hold_share.tcl)
	python3 scripts/check_routed_cells.py $(LANE)/final.def --lef $(KIT_LEFS) --judge hold \
	  > $(LANE_REPORTS)/hold_share.rpt || { cat $(LANE_REPORTS)/hold_share.rpt; exit 1; }
	python3 scripts/hold_share_doc.py --run $(RUN) --lane $(LANE_REPORTS)/hold_share.rpt \
	  --top $(ECO_REPORTS)/hold_share.rpt --tree $(TOP_REPORTS)/hold_share.tree.rpt \
	  --no-offset $(TOP_REPORTS)/hold_share.no_offset.rpt \
	  --offsets $(TOP)/cts.offsets.rpt --no-offset-offsets $(NO_OFFSET)/cts.offsets.rpt \
	  --limit $(HOLD_SHARE_LIMIT) --doc doc/hold_share.rst --readme README.rst \
	  --command "make eco-hold-share-doc RUN=$(RUN)"

# The routed top's pictures, drawn as the released top's are (flow/flow.mk)
eco-pictures: $(ECO_PNR)/final.def $(LANE)/txeq_lane.lef flow/lib/picture.tcl
	DEF_FILE=$(ECO_PNR)/final.def EXTRA_LEFS="$(MEMORY_LEFS) $(LANE)/txeq_lane.lef" PICTURE=doc/layout/txeq.png \
	  PICTURE_WIDTH=640 PICTURE_HIDDEN_LAYERS="M1 M2" \
	  $(call view_run,$(ECO_PNR)/picture.log,flow/lib/picture.tcl)
	DEF_FILE=$(ECO_PNR)/final.def EXTRA_LEFS="$(MEMORY_LEFS) $(LANE)/txeq_lane.lef" PICTURE=doc/layout/txeq_overview.png \
	  PICTURE_WIDTH=1600 PICTURE_HIDDEN_LAYERS="$(ROUTING_LAYERS)" \
	  $(call view_run,$(ECO_PNR)/picture_overview.log,flow/lib/picture.tcl)

# Release 1.3's runs on release 1.2's RTL, where each must fail: the frozen
# RTL answers a REG_RD of 0x08 with PKT_ERR (event header 40000002) where
# the run expects the register's REG_RD header (10100008)
.PHONY: eco-tests-on-released
eco-tests-on-released:
	@mkdir -p $(ECO_BUILD)/released
	@for run in "fifo_drops +seed=7" packets; do \
	  name=$${run%% *}; log=$(ECO_BUILD)/released/$$name.log; \
	  if sh tests/run_bench.sh +test=$$run +cases=tests/cases/release_1_3/$$name > $$log 2>&1; then \
	    echo "FAIL release 1.3's $$name run passed on release 1.2's RTL"; exit 1; fi; \
	  grep -m 1 "header: expected 10100008, got 40000002" $$log \
	    || { tail -n 5 $$log; echo "FAIL $$name did not fail on the 0x08 read"; exit 1; }; \
	done
	@echo "eco-tests-on-released: both release 1.3 runs fail on release 1.2's RTL at the 0x08 read"
