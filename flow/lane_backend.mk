# Lane clock tree, routing and finished views

LANE_SHIFT_SDC ?= constraints/txeq_lane.shift.sdc
LANE_BACKEND_LIB := $(FLOW_LIB) flow/lib/backend.tcl flow/txeq_lane/setup.tcl $(LAYOUT_HOOKS)
lane_shift_env = $(lane_env) SDC_FILE=$(LANE_SHIFT_SDC)

# Clock tree, repaired in functional mode and then for hold in shift mode
$(LANE)/cts.sha256: $(LANE)/place.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_BACKEND_LIB) flow/txeq_lane/cts.tcl FORCE
	$(input_sums)
$(LANE)/cts.odb: $(LANE)/cts.sha256
	$(lane_env) FLOW_STEP=tree $(call layout_run,$(LANE)/cts.log,flow/txeq_lane/cts.tcl)
	$(lane_shift_env) FLOW_STEP=shift $(call layout_run,$(LANE)/cts.shift.log,flow/txeq_lane/cts.tcl)

.PHONY: cts-txeq_lane
cts-txeq_lane: $(LANE)/cts.odb

# Global route, repaired in both modes and judged before the detailed route
$(LANE)/groute.sha256: $(LANE)/cts.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_BACKEND_LIB) flow/txeq_lane/route.tcl FORCE
	$(input_sums)
$(LANE)/groute.odb: $(LANE)/groute.sha256
	$(lane_env) FLOW_STEP=global $(call layout_run,$(LANE)/groute.log,flow/txeq_lane/route.tcl)
	$(lane_shift_env) FLOW_STEP=shift $(call layout_run,$(LANE)/groute.shift.log,flow/txeq_lane/route.tcl)

$(LANE)/route.sha256: $(LANE)/groute.odb $(LANE_SDC) $(LANE_BACKEND_LIB) flow/txeq_lane/route.tcl FORCE
	$(input_sums)
$(LANE)/route.odb: $(LANE)/route.sha256
	$(lane_env) FLOW_STEP=detail $(call layout_run,$(LANE)/route.log,flow/txeq_lane/route.tcl)

.PHONY: groute-txeq_lane route-txeq_lane
groute-txeq_lane: $(LANE)/groute.odb
route-txeq_lane: $(LANE)/route.odb

# Engineering change on the routed database, in functional and then in
# shift mode. Where nothing fails, eco.odb is the routed database, copied
# with its date, so the recipe dates it anew: a stage reruns on its inputs'
# content, never on an old copy's date.
$(LANE)/eco.sha256: $(LANE)/route.odb $(LANE_SDC) $(LANE_SHIFT_SDC) $(LANE_BACKEND_LIB) flow/lib/eco.tcl \
    flow/txeq_lane/eco.tcl FORCE
	$(input_sums)
$(LANE)/eco.odb: $(LANE)/eco.sha256
	$(lane_env) FLOW_STEP=func $(call layout_run,$(LANE)/eco.log,flow/txeq_lane/eco.tcl)
	$(lane_shift_env) FLOW_STEP=shift $(call layout_run,$(LANE)/eco.shift.log,flow/txeq_lane/eco.tcl)
	@grep -h "^eco" $(LANE)/eco.log $(LANE)/eco.shift.log
	@touch $@

.PHONY: eco-txeq_lane
eco-txeq_lane: $(LANE)/eco.odb

# The ECO stage on a copy of the routed lane with planted setup and hold
# misses, which it must mend without moving any other cell
ECO_CASE := $(PNR)/cases/eco
.PHONY: check-eco-txeq_lane
check-eco-txeq_lane: $(LANE)/route.odb
	@mkdir -p $(ECO_CASE)
	$(lane_env) FAULT_DIR=$(ECO_CASE) $(call layout_run,$(ECO_CASE)/plant.log,tests/cases/eco/plant_misses.tcl)
	$(lane_env) FLOW_OUT=$(ECO_CASE) FLOW_STEP=func $(call layout_run,$(ECO_CASE)/eco.log,flow/txeq_lane/eco.tcl)
	@grep -h "^planted\|^eco" $(ECO_CASE)/plant.log $(ECO_CASE)/eco.log
	grep -q "^eco func round 1: repairing setup.slow, hold.fast" $(ECO_CASE)/eco.log
	grep -q "^eco func: [0-9]* cells changed, 0 checks still failing" $(ECO_CASE)/eco.log
	test -f $(ECO_CASE)/eco.drc.rpt && test ! -s $(ECO_CASE)/eco.drc.rpt

# Fill, final database and DEF, extraction
$(LANE)/final.sha256: $(LANE)/eco.odb $(LANE_SDC) $(LANE_BACKEND_LIB) flow/txeq_lane/finish.tcl FORCE
	$(input_sums)
$(LANE)/final.odb $(LANE)/final.def $(LANE)/final.spef $(LANE)/final.clock.tsv &: $(LANE)/final.sha256
	$(lane_env) FLOW_STEP=fill $(call layout_run,$(LANE)/final.log,flow/txeq_lane/finish.tcl)

# Hand-off views for the top, each corner in a session of its own. They
# are written under the names that the top's sign-off reads.
$(LANE)/views.sha256: $(LANE)/final.odb $(LANE)/final.spef $(LANE_SDC) $(LANE_BACKEND_LIB) flow/lib/views.tcl flow/txeq_lane/finish.tcl FORCE
	$(input_sums)
$(LANE)/views.done: $(LANE)/views.sha256
	$(lane_env) FLOW_STEP=view VIEW_ROLE=slow $(call layout_run,$(LANE)/view_slow.log,flow/txeq_lane/finish.tcl)
	$(lane_env) FLOW_STEP=view VIEW_ROLE=fast $(call layout_run,$(LANE)/view_fast.log,flow/txeq_lane/finish.tcl)
	$(lane_env) FLOW_STEP=view VIEW_ROLE=typical $(call layout_run,$(LANE)/view_typical.log,flow/txeq_lane/finish.tcl)
	@touch $@

# Layout with the kit's cells
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE)/gds.sha256: $(LANE)/final.def flow/lib/merge_gds.py FORCE
	$(input_sums)
$(LANE)/final.gds: $(LANE)/gds.sha256
	PLATFORM_DIR=$(KIT_DIR) LEF_FILES="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" DEF_FILE=$(LANE)/final.def GDS_FILE=$@ \
	  $(call gds_run,$(LANE)/gds.log,flow/lib/merge_gds.py)

.PHONY: final-txeq_lane views-txeq_lane gds-txeq_lane finish-txeq_lane
final-txeq_lane: $(LANE)/final.odb
views-txeq_lane: $(LANE)/views.done
gds-txeq_lane: $(LANE)/final.gds
finish-txeq_lane: final-txeq_lane views-txeq_lane gds-txeq_lane

# Figures that sign-off does not judge, and the broken copies that the
# checks must fail
LANE_CASES := $(PNR)/cases/lane_layout
check_cells = python3 scripts/check_routed_cells.py $(1) --lef $(KIT_LEFS)
check_clocks = python3 scripts/check_clock_tree.py $(1)

.PHONY: check-lane-layout
check-lane-layout: $(LANE)/final.def $(LANE)/final.clock.tsv
	@mkdir -p $(LANE_CASES)
	$(call check_cells,$(LANE)/final.def)
	$(call check_clocks,$(LANE)/final.clock.tsv)
	python3 tests/cases/lane_layout/make_bad_inputs.py $(LANE)/final.def $(LANE)/final.clock.tsv $(LANE_CASES)
	@if $(call check_cells,$(LANE_CASES)/bad_slvt.def) > $(LANE_CASES)/bad_slvt.txt; then \
	  echo "check missed a third of the cells in SLVT"; exit 1; fi
	grep "^FAIL  SLVT share" $(LANE_CASES)/bad_slvt.txt
	@if $(call check_cells,$(LANE_CASES)/bad_rows.def) > $(LANE_CASES)/bad_rows.txt; then \
	  echo "check missed a core a fifth smaller"; exit 1; fi
	grep "^FAIL  utilization" $(LANE_CASES)/bad_rows.txt
	@if $(call check_cells,$(LANE_CASES)/bad_hold.def) > $(LANE_CASES)/bad_hold.txt; then \
	  echo "check missed every buffer counted as a hold buffer"; exit 1; fi
	grep "^FAIL  hold buffers" $(LANE_CASES)/bad_hold.txt
	@if $(call check_clocks,$(LANE_CASES)/bad_insertion.tsv) > $(LANE_CASES)/bad_insertion.txt; then \
	  echo "check missed a core tree 450 ps late"; exit 1; fi
	grep -o "^FAIL  core_clk at slow: insertion [0-9.]* ps" $(LANE_CASES)/bad_insertion.txt
	@if $(call check_clocks,$(LANE_CASES)/bad_skew.tsv) > $(LANE_CASES)/bad_skew.txt; then \
	  echo "check missed a DAC register 150 ps early"; exit 1; fi
	grep -o "^FAIL  dac_clk at fast: .* skew [0-9.]* ps" $(LANE_CASES)/bad_skew.txt

# Picture of the routed lane
doc/layout/txeq_lane_routed.png: $(LANE)/final.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< EXTRA_LEFS="" PICTURE=$@ PICTURE_WIDTH=300 PICTURE_HIDDEN_LAYERS="M1" \
	  $(call view_run,$(LANE)/picture_routed.log,flow/lib/picture.tcl)

.PHONY: picture-txeq_lane
picture-txeq_lane: doc/layout/txeq_lane_routed.png
