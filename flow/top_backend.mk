# Top clock trees, routing and finished views

# The routed lane's hand-off views, written one corner a session
LANE_SLOW_VIEW := $(LANE)/txeq_lane_slow.lib
LANE_FAST_VIEW := $(LANE)/txeq_lane_fast.lib

$(LANE)/txeq_lane.lef $(LANE)/txeq_lane_slow.lib $(LANE)/txeq_lane_fast.lib $(LANE)/txeq_lane_typical.lib: $(LANE)/views.done ;
TOP_SHIFT_SDC ?= constraints/txeq.shift.sdc
TOP_BACKEND_LIB := $(FLOW_LIB) flow/lib/top_backend.tcl flow/lib/shift_gates.tcl flow/txeq/setup.tcl $(LAYOUT_HOOKS)
TOP_BACKEND_INPUTS := $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_BACKEND_LIB) $(LANE)/txeq_lane.lef $(LANE_SLOW_VIEW) $(LANE_FAST_VIEW)
# From the clock tree on, the top reads the routed lane's abstract, whose
# obstructions cover the lane's own wires.
top_backend_env = $(top_env) LANE_ABSTRACT=$(LANE)/txeq_lane LANE_SLOW_VIEW=$(LANE_SLOW_VIEW) LANE_FAST_VIEW=$(LANE_FAST_VIEW)
top_shift_env = $(top_backend_env) SDC_FILE=$(TOP_SHIFT_SDC)

# Clock trees, repaired in functional mode, then scan_clk to the clock
# muxes and hold in shift mode
$(TOP)/cts.sha256: $(TOP)/place.odb $(TOP_BACKEND_INPUTS) flow/txeq/cts.tcl FORCE
	$(input_sums)
$(TOP)/cts.odb: $(TOP)/cts.sha256
	$(top_backend_env) FLOW_STEP=tree $(call layout_run,$(TOP)/cts.log,flow/txeq/cts.tcl)
	$(top_shift_env) FLOW_STEP=scan $(call layout_run,$(TOP)/cts.scan.log,flow/txeq/cts.tcl)
	$(top_shift_env) FLOW_STEP=shift $(call layout_run,$(TOP)/cts.shift.log,flow/txeq/cts.tcl)

# Global routes, repaired in both modes and judged before the detailed route
$(TOP)/groute.sha256: $(TOP)/cts.odb $(TOP_BACKEND_INPUTS) flow/txeq/route.tcl FORCE
	$(input_sums)
$(TOP)/groute.odb: $(TOP)/groute.sha256
	$(top_backend_env) FLOW_STEP=global $(call layout_run,$(TOP)/groute.log,flow/txeq/route.tcl)
	$(top_shift_env) FLOW_STEP=shift $(call layout_run,$(TOP)/groute.shift.log,flow/txeq/route.tcl)

$(TOP)/route.sha256: $(TOP)/groute.odb $(TOP_BACKEND_INPUTS) flow/txeq/route.tcl FORCE
	$(input_sums)
$(TOP)/route.odb: $(TOP)/route.sha256
	$(top_backend_env) FLOW_STEP=detail $(call layout_run,$(TOP)/route.log,flow/txeq/route.tcl)

# Engineering change on the routed database, in functional and then in
# shift mode. Where nothing fails, eco.odb is the routed database, copied
# with its date, so the recipe dates it anew: a stage reruns on its inputs'
# content, never on an old copy's date.
$(TOP)/eco.sha256: $(TOP)/route.odb $(TOP_BACKEND_INPUTS) flow/lib/eco.tcl flow/txeq/eco.tcl FORCE
	$(input_sums)
$(TOP)/eco.odb: $(TOP)/eco.sha256
	$(top_backend_env) FLOW_STEP=func $(call layout_run,$(TOP)/eco.log,flow/txeq/eco.tcl)
	$(top_shift_env) FLOW_STEP=shift $(call layout_run,$(TOP)/eco.shift.log,flow/txeq/eco.tcl)
	@grep -h "^eco" $(TOP)/eco.log $(TOP)/eco.shift.log
	@touch $@

$(TOP)/final.sha256: $(TOP)/eco.odb $(TOP_BACKEND_INPUTS) flow/txeq/finish.tcl FORCE
	$(input_sums)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef &: $(TOP)/final.sha256
	$(top_backend_env) $(call layout_run,$(TOP)/final.log,flow/txeq/finish.tcl)

# The memories have no layout, so their cells stay empty in the GDS.
TOP_CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(MEMORY_LEFS) $(LANE)/txeq_lane.lef

$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds scripts/merge_gds.py
	TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt IN_DEF=$(TOP)/final.def IN_LEFS="$(TOP_LEFS)" \
	  IN_GDS="$(TOP_CELL_GDS) $(LANE)/final.gds" \
	  ALLOW_EMPTY="fake.*" OUT_GDS=$@ DESIGN=txeq \
	  $(call gds_run,$(TOP)/gds.log,scripts/merge_gds.py)

# The memories on the register tree without their early clock, for the
# hold cells they save
NO_OFFSET := $(PNR)/txeq-no-offset

$(NO_OFFSET)/tree.odb: $(TOP)/cts.sha256
	@mkdir -p $(@D)
	cp $(TOP)/place.odb $(NO_OFFSET)/place.odb
	$(top_backend_env) FLOW_OUT=$(NO_OFFSET) FLOW_STEP=tree MEMORY_CLOCK_OFFSET=0 \
	  $(call layout_run,$(NO_OFFSET)/cts.log,flow/txeq/cts.tcl)

# Back-end checks of the finished top
# Sign-off holds the registers on port paths to 30 ps of their clock's mean,
# so every clock's registers may spread by twice that. The lanes' registers
# sit within the same 30 ps of the top's mean, and hold cells take at most
# 8% of the top's own area.
CLOCK_SKEW_LIMIT := 60
LANE_BALANCE_LIMIT := 30
clock_limits = SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) BALANCE_LIMIT=$(LANE_BALANCE_LIMIT) INSERTION_LIMIT=600 TARGET_SKEW=100 \
  OFFSET_LIMIT=120
HOLD_SHARE_LIMIT := 8
TOP_REPORTS := $(TOP)/reports
report_env = $(top_backend_env) DB_FILE=$(TOP)/final.odb SPEF_FILE=$(TOP)/final.spef

.PHONY: channels-txeq clocks-txeq skew-schedule-txeq hold-share-txeq dac-paths-txeq
channels-txeq: $(TOP)/final.def
	@mkdir -p $(TOP_REPORTS)
	python3 scripts/check_channels.py $< --lef $(LANE)/txeq_lane.lef > $(TOP_REPORTS)/channels.rpt; \
	  status=$$?; cat $(TOP_REPORTS)/channels.rpt; exit $$status

# Each mode is a session of its own with its constraints
clocks-txeq: $(TOP)/final.odb
	@mkdir -p $(TOP_REPORTS)
	$(report_env) MODE=func $(clock_limits) REPORT=$(TOP_REPORTS)/clocks.rpt \
	  $(call layout_run,$(TOP_REPORTS)/clocks.log,scripts/clock_report.tcl)
	$(report_env) MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) $(clock_limits) REPORT=$(TOP_REPORTS)/clocks.shift.rpt \
	  $(call layout_run,$(TOP_REPORTS)/clocks.shift.log,scripts/clock_report.tcl)
	@cat $(TOP_REPORTS)/clocks.rpt $(TOP_REPORTS)/clocks.shift.rpt

skew-schedule-txeq: $(TOP)/final.odb
	@mkdir -p $(TOP_REPORTS)
	$(report_env) OFFSET_LIMIT=120 LEAST_EARLY=30 REPORT=$(TOP_REPORTS)/skew_schedule.rpt \
	  $(call layout_run,$(TOP_REPORTS)/skew_schedule.log,scripts/skew_schedule.tcl)
	@cat $(TOP_REPORTS)/skew_schedule.rpt

# The shares with and without offsets are compared after the functional
# repair of the tree, and the one without is held to no limit.
hold-share-txeq: $(TOP)/final.odb $(NO_OFFSET)/tree.odb
	@mkdir -p $(TOP_REPORTS)
	$(report_env) SHARE_LIMIT=$(HOLD_SHARE_LIMIT) REPORT=$(TOP_REPORTS)/hold_share.rpt \
	  $(call layout_run,$(TOP_REPORTS)/hold_share.log,scripts/hold_share.tcl)
	$(top_backend_env) DB_FILE=$(TOP)/tree.odb SHARE_LIMIT=$(HOLD_SHARE_LIMIT) REPORT=$(TOP_REPORTS)/hold_share.tree.rpt \
	  $(call layout_run,$(TOP_REPORTS)/hold_share.tree.log,scripts/hold_share.tcl)
	$(top_backend_env) DB_FILE=$(NO_OFFSET)/tree.odb SHARE_LIMIT=100 REPORT=$(TOP_REPORTS)/hold_share.no_offset.rpt \
	  $(call layout_run,$(TOP_REPORTS)/hold_share.no_offset.log,scripts/hold_share.tcl)
	@cat $(TOP_REPORTS)/hold_share.rpt $(TOP_REPORTS)/hold_share.tree.rpt $(TOP_REPORTS)/hold_share.no_offset.rpt

dac-paths-txeq: $(TOP)/final.odb
	@mkdir -p $(TOP_REPORTS)
	$(report_env) LANE_SHARE=290 TOP_SHARE=89 REPORT=$(TOP_REPORTS)/dac_paths.rpt \
	  $(call layout_run,$(TOP_REPORTS)/dac_paths.log,scripts/dac_paths.tcl)
	@cat $(TOP_REPORTS)/dac_paths.rpt

# The skew schedule and the hold-cell shares in the documents, from a
# routed build. RUN names the run that the figures come from.
need_run = $(if $(RUN),,$(error $@ needs RUN, the name of the run whose figures it writes))
LANE_REPORTS := $(LANE)/reports

.PHONY: skew-schedule-doc hold-share-doc
skew-schedule-doc: $(TOP)/final.odb
	$(need_run)
	@mkdir -p $(TOP_REPORTS)
	$(report_env) OFFSET_LIMIT=120 LEAST_EARLY=30 REPORT=$(TOP_REPORTS)/skew_schedule.rpt \
	  DOC=doc/skew_schedule.rst OFFSET_CONFIG=signoff/txeq_ro_write.toml RUN=$(RUN) \
	  $(call layout_run,$(TOP_REPORTS)/skew_schedule.doc.log,scripts/skew_schedule.tcl)
	@cat $(TOP_REPORTS)/skew_schedule.rpt

hold-share-doc: hold-share-txeq $(LANE)/final.def
	$(need_run)
	@mkdir -p $(LANE_REPORTS)
	python3 scripts/check_routed_cells.py $(LANE)/final.def --lef $(KIT_LEFS) --judge hold \
	  > $(LANE_REPORTS)/hold_share.rpt || { cat $(LANE_REPORTS)/hold_share.rpt; exit 1; }
	python3 scripts/hold_share_doc.py --run $(RUN) --lane $(LANE_REPORTS)/hold_share.rpt \
	  --top $(TOP_REPORTS)/hold_share.rpt --tree $(TOP_REPORTS)/hold_share.tree.rpt \
	  --no-offset $(TOP_REPORTS)/hold_share.no_offset.rpt \
	  --offsets $(TOP)/cts.offsets.rpt --no-offset-offsets $(NO_OFFSET)/cts.offsets.rpt \
	  --limit $(HOLD_SHARE_LIMIT) --doc doc/hold_share.rst --readme README.rst

# Each check once more on a copy with a planted fault, which it must fail.
# The schedule's written reasons are read from a copy of the sign-off
# configuration without its offset entry.
TOP_CASES := $(PNR)/cases-top

# Insertion delay of every clock pin for the chip's clock plan
# Each mode and corner is a session of its own, with the lane's view of
# that corner. A lane view without its max clock tree paths must fail.
# $(call insertion_run,MODE,CORNER,LANE_VIEW,REPORT,LOG)
insertion_run = $(report_env) MODE=$(1) CORNER=$(2) LANE_VIEW=$(3) SDC_FILE=constraints/txeq.$(1).sdc REPORT=$(4) \
  $(call layout_status,$(5),scripts/clock_insertion.tcl)

.PHONY: clock-insertion-txeq
clock-insertion-txeq: $(TOP)/final.odb $(TOP)/final.spef $(LANE_SLOW_VIEW) $(LANE_FAST_VIEW) scripts/clock_insertion.tcl
	@mkdir -p $(TOP_REPORTS) $(TOP_CASES)
	@rm -f $(TOP_REPORTS)/clock_insertion.rpt
	@for session in func.SS func.FF shift.SS shift.FF; do \
	  mode=$${session%.*}; corner=$${session#*.}; \
	  view=$(LANE_SLOW_VIEW); if [ $$corner = FF ]; then view=$(LANE_FAST_VIEW); fi; \
	  $(call insertion_run,$$mode,$$corner,$$view,$(TOP_REPORTS)/insertion.$$session.rpt,$(TOP_REPORTS)/insertion.$$session.log) \
	    || { tail -n 20 $(TOP_REPORTS)/insertion.$$session.log; exit 1; }; \
	done
	sed 's/max_clock_tree_path/min_clock_tree_path/' $(LANE_SLOW_VIEW) > $(TOP_CASES)/lane_without_max_tree.lib
	@if $(call insertion_run,func,SS,$(TOP_CASES)/lane_without_max_tree.lib,$(TOP_CASES)/lane_without_max_tree.rpt,$(TOP_CASES)/lane_without_max_tree.log); \
	  then echo "clock_insertion.tcl passed a lane view without max clock tree paths"; exit 1; fi
	grep -m 1 "FAIL  .*no clock tree path" $(TOP_CASES)/lane_without_max_tree.rpt
	cat $(foreach session,func.SS func.FF shift.SS shift.FF,$(TOP_REPORTS)/insertion.$(session).rpt) > $(TOP_REPORTS)/clock_insertion.rpt
	@cat $(TOP_REPORTS)/clock_insertion.rpt

# $(call plant,FAULT)
plant = $(top_backend_env) DB_FILE=$(TOP)/final.odb FAULT=$(1) FAULT_DB=$(TOP_CASES)/$(1).odb HOLD_CELLS=2000 \
  $(call layout_run,$(TOP_CASES)/$(1).plant.log,tests/cases/backend/plant_fault.tcl)

# $(call must_fail,FAULT,SCRIPT,SETTINGS)
must_fail = if $(top_backend_env) DB_FILE=$(TOP_CASES)/$(1).odb REPORT=$(TOP_CASES)/$(1).rpt $(3) \
  $(call layout_status,$(TOP_CASES)/$(1).log,$(2)); then echo "$(2) passed $(1)"; exit 1; fi; \
  grep -m 1 FAIL $(TOP_CASES)/$(1).rpt

.PHONY: check-backend-txeq
check-backend-txeq: channels-txeq clocks-txeq skew-schedule-txeq hold-share-txeq dac-paths-txeq slvt-txeq
	@mkdir -p $(TOP_CASES)
	python3 tests/cases/backend/move_partition.py $(TOP)/final.def $(TOP_CASES)/wide_channel.def
	@if python3 scripts/check_channels.py $(TOP_CASES)/wide_channel.def --lef $(LANE)/txeq_lane.lef \
	  > $(TOP_CASES)/wide_channel.rpt; then echo "the channel check passed wide_channel"; exit 1; fi
	grep -m 1 FAIL $(TOP_CASES)/wide_channel.rpt
	$(call plant,late_register_clock)
	$(call must_fail,late_register_clock,scripts/clock_report.tcl,MODE=func $(clock_limits))
	$(call plant,late_scan_branch)
	$(call must_fail,late_scan_branch,scripts/clock_report.tcl,MODE=shift SDC_FILE=$(TOP_SHIFT_SDC) $(clock_limits))
	$(call plant,late_memory_clock)
	$(call must_fail,late_memory_clock,scripts/skew_schedule.tcl,OFFSET_LIMIT=120 LEAST_EARLY=30)
	sed '/^\[\[timing\.offset\]\]/,/^reason/d' signoff/txeq_ro_write.toml > $(TOP_CASES)/no_offset_reason.toml
	$(call must_fail,no_offset_reason,scripts/skew_schedule.tcl,OFFSET_LIMIT=120 LEAST_EARLY=30 \
	  DB_FILE=$(TOP)/final.odb OFFSET_CONFIG=$(TOP_CASES)/no_offset_reason.toml \
	  DOC=$(TOP_CASES)/no_offset_reason.rst RUN=no_offset_reason)
	$(call plant,hold_cells)
	$(call must_fail,hold_cells,scripts/hold_share.tcl,SHARE_LIMIT=$(HOLD_SHARE_LIMIT))
	$(call plant,slow_dac_clock)
	$(call must_fail,slow_dac_clock,scripts/dac_paths.tcl,LANE_SHARE=290 TOP_SHARE=89)

.PHONY: cts-txeq groute-txeq route-txeq eco-txeq final-txeq gds-txeq
cts-txeq: $(TOP)/cts.odb
groute-txeq: $(TOP)/groute.odb
route-txeq: $(TOP)/route.odb
eco-txeq: $(TOP)/eco.odb
final-txeq: $(TOP)/final.odb
gds-txeq: $(TOP)/final.gds

# SLVT share of the top's own cells. Its utilization and hold share are not
# judged here: the core holds the lanes and memories, and the hold share of
# the top's own area comes from hold-share-txeq.
.PHONY: slvt-txeq
slvt-txeq: $(TOP)/final.def $(LANE)/txeq_lane.lef
	python3 scripts/check_routed_cells.py $< --judge slvt \
	  --lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef

