# Layout stages of the lane and the top, up to placement

PNR := build/pnr
LANE := $(PNR)/txeq_lane
TOP := $(PNR)/txeq
FLOW_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/lib/spares.tcl

LANE_NETLIST ?= build/synth/txeq_lane/synth.v
LANE_SDC ?= constraints/txeq_lane.func.sdc
TOP_NETLIST ?= build/synth/txeq/synth.v
TOP_SDC ?= constraints/txeq.func.sdc

lane_env = FLOW_OUT=$(LANE) NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) THREADS=$(THREADS)
top_env = FLOW_OUT=$(TOP) NETLIST=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) THREADS=$(THREADS) \
  LANE_ABSTRACT=$(LANE)/placed/txeq_lane

# A stage's sums file is written anew only when the content of its inputs
# changes, so a stage runs again only then, whatever the file dates say.
define input_sums
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(LAYOUT_VERSION) threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

# Lane
$(LANE)/floorplan.sha256: $(LANE_NETLIST) $(LANE_SDC) $(FLOW_LIB) flow/txeq_lane/setup.tcl \
    flow/txeq_lane/floorplan.tcl flow/txeq_lane/pdn.tcl FORCE
	$(input_sums)
$(LANE)/floorplan.odb: $(LANE)/floorplan.sha256
	$(lane_env) $(call layout_run,$(LANE)/floorplan.log,flow/txeq_lane/floorplan.tcl)

$(LANE)/swap.sha256: $(LANE)/floorplan.odb $(LANE_SDC) $(FLOW_LIB) flow/txeq_lane/setup.tcl \
    flow/txeq_lane/scan.tcl FORCE
	$(input_sums)
$(LANE)/swap.odb: $(LANE)/swap.sha256
	$(lane_env) FLOW_STEP=swap $(call layout_run,$(LANE)/swap.log,flow/txeq_lane/scan.tcl)

$(LANE)/gplace.sha256: $(LANE)/swap.odb $(LANE_SDC) $(FLOW_LIB) flow/txeq_lane/setup.tcl \
    flow/txeq_lane/place.tcl FORCE
	$(input_sums)
$(LANE)/gplace.odb: $(LANE)/gplace.sha256
	$(lane_env) FLOW_STEP=global $(call layout_run,$(LANE)/gplace.log,flow/txeq_lane/place.tcl)

$(LANE)/stitch.sha256: $(LANE)/gplace.odb $(LANE_SDC) $(FLOW_LIB) flow/txeq_lane/setup.tcl \
    flow/txeq_lane/scan.tcl FORCE
	$(input_sums)
$(LANE)/stitch.odb: $(LANE)/stitch.sha256
	$(lane_env) FLOW_STEP=stitch $(call layout_run,$(LANE)/stitch.log,flow/txeq_lane/scan.tcl)

$(LANE)/place.sha256: $(LANE)/stitch.odb $(LANE_SDC) $(FLOW_LIB) flow/txeq_lane/setup.tcl \
    flow/txeq_lane/place.tcl FORCE
	$(input_sums)
$(LANE)/place.odb $(LANE)/place.def &: $(LANE)/place.sha256
	$(lane_env) FLOW_STEP=detail $(call layout_run,$(LANE)/place.log,flow/txeq_lane/place.tcl)

$(LANE)/abstract.sha256: $(LANE)/place.odb $(LANE_SDC) $(FLOW_LIB) flow/txeq_lane/setup.tcl \
    flow/txeq_lane/place.tcl FORCE
	$(input_sums)
$(LANE)/placed/txeq_lane.lef $(LANE)/placed/txeq_lane_slow.lib &: $(LANE)/abstract.sha256
	$(lane_env) FLOW_STEP=abstract $(call layout_run,$(LANE)/abstract.log,flow/txeq_lane/place.tcl)

# Top
TOP_INPUTS := $(TOP_SDC) $(FLOW_LIB) flow/txeq/setup.tcl $(LANE)/placed/txeq_lane.lef $(LANE)/placed/txeq_lane_slow.lib

$(TOP)/floorplan.sha256: $(TOP_NETLIST) $(TOP_INPUTS) flow/txeq/floorplan.tcl flow/txeq/pdn.tcl flow/txeq/pins.tsv FORCE
	$(input_sums)
$(TOP)/floorplan.odb: $(TOP)/floorplan.sha256
	$(top_env) $(call layout_run,$(TOP)/floorplan.log,flow/txeq/floorplan.tcl)

$(TOP)/swap.sha256: $(TOP)/floorplan.odb $(TOP_INPUTS) flow/txeq/scan.tcl FORCE
	$(input_sums)
$(TOP)/swap.odb: $(TOP)/swap.sha256
	$(top_env) FLOW_STEP=swap $(call layout_run,$(TOP)/swap.log,flow/txeq/scan.tcl)

$(TOP)/gplace.sha256: $(TOP)/swap.odb $(TOP_INPUTS) flow/txeq/place.tcl FORCE
	$(input_sums)
$(TOP)/gplace.odb: $(TOP)/gplace.sha256
	$(top_env) FLOW_STEP=global $(call layout_run,$(TOP)/gplace.log,flow/txeq/place.tcl)

$(TOP)/stitch.sha256: $(TOP)/gplace.odb $(TOP_INPUTS) flow/txeq/scan.tcl FORCE
	$(input_sums)
$(TOP)/stitch.odb: $(TOP)/stitch.sha256
	$(top_env) FLOW_STEP=stitch $(call layout_run,$(TOP)/stitch.log,flow/txeq/scan.tcl)

$(TOP)/place.sha256: $(TOP)/stitch.odb $(TOP_INPUTS) flow/txeq/place.tcl FORCE
	$(input_sums)
$(TOP)/place.odb $(TOP)/place.def &: $(TOP)/place.sha256
	$(top_env) FLOW_STEP=detail $(call layout_run,$(TOP)/place.log,flow/txeq/place.tcl)

# Stage targets
.PHONY: floorplan-txeq_lane swap-txeq_lane gplace-txeq_lane stitch-txeq_lane place-txeq_lane
floorplan-txeq_lane: $(LANE)/floorplan.odb
swap-txeq_lane: $(LANE)/swap.odb
gplace-txeq_lane: $(LANE)/gplace.odb
stitch-txeq_lane: $(LANE)/stitch.odb
place-txeq_lane: $(LANE)/place.odb

.PHONY: floorplan-txeq swap-txeq gplace-txeq stitch-txeq place-txeq place
floorplan-txeq: $(TOP)/floorplan.odb
swap-txeq: $(TOP)/swap.odb
gplace-txeq: $(TOP)/gplace.odb
stitch-txeq: $(TOP)/stitch.odb
place-txeq: $(TOP)/place.odb
place: place-txeq_lane place-txeq

# Placed DEF of each level for the early sign-off run
.PHONY: def-txeq_lane def-txeq
def-txeq_lane: $(LANE)/place.def
def-txeq: $(TOP)/place.def

# CI: the lane through global placement, held to the flow's rules
.PHONY: ci-layout
ci-layout: $(LANE)/stitch.odb
	$(lane_env) DESIGN=txeq_lane FLOW_STAGE=stitch \
	  $(call layout_run,$(LANE)/stitch.rules.log,flow/lib/check_stage.tcl)
	@tail -n 4 $(LANE)/stitch.rules.log

# Floorplan and scan targets of the placed levels, and the planted faults
# that the check must catch
CASES := $(PNR)/cases
.PHONY: check-floorplan
check-floorplan: $(LANE)/place.def $(TOP)/place.def $(LANE)/placed/txeq_lane.lef
	@mkdir -p $(CASES)
	python3 scripts/check_floorplan.py txeq_lane $(LANE)/place.def
	python3 scripts/check_floorplan.py txeq $(TOP)/place.def --lef $(LANE)/placed/txeq_lane.lef
	python3 tests/cases/floorplan/make_bad_def.py $(LANE)/place.def $(CASES)/lane_pin_north.def --pin-north dac_valid
	@if python3 scripts/check_floorplan.py txeq_lane $(CASES)/lane_pin_north.def > $(CASES)/lane_pin_north.txt; then \
	  echo "check missed dac_valid on the north edge"; exit 1; fi
	grep "FAIL  pins on their edges.*dac_valid" $(CASES)/lane_pin_north.txt
	python3 tests/cases/floorplan/make_bad_def.py $(TOP)/place.def $(CASES)/top_macro_r90.def --macro-r90 u_lane1
	@if python3 scripts/check_floorplan.py txeq $(CASES)/top_macro_r90.def --lef $(LANE)/placed/txeq_lane.lef \
	  > $(CASES)/top_macro_r90.txt; then echo "check missed a macro in R90"; exit 1; fi
	grep "FAIL  macros in R0 or MY: u_lane1 in W" $(CASES)/top_macro_r90.txt

# The top's pins where release 1.2 put them, and a list with one pin moved,
# which the check must fail
.PHONY: check-pins-txeq
check-pins-txeq: $(TOP)/final.def flow/txeq/pins.tsv
	@mkdir -p $(CASES)
	python3 scripts/pin_places.py $(TOP)/final.def --check flow/txeq/pins.tsv
	awk -F'\t' -v OFS='\t' '$$1 == "core_clk" { $$4 = $$4 + 2.16 } { print }' flow/txeq/pins.tsv > $(CASES)/pins_moved.tsv
	@if python3 scripts/pin_places.py $(TOP)/final.def --check $(CASES)/pins_moved.tsv > $(CASES)/pins_moved.txt; then \
	  echo "check missed core_clk moved by 2.16 um"; exit 1; fi
	grep "FAIL  295 pins as in $(CASES)/pins_moved.tsv: moved core_clk" $(CASES)/pins_moved.txt

# Pictures of the placed levels
MEMORY_LEFS := $(foreach master,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)
.PHONY: pictures
pictures: doc/layout/txeq_lane.png doc/layout/txeq.png doc/layout/txeq_overview.png spare-pictures

doc/layout/txeq_lane.png: $(LANE)/place.def flow/lib/picture.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< EXTRA_LEFS="" PICTURE=$@ PICTURE_WIDTH=240 PICTURE_HIDDEN_LAYERS="M1 M2" \
	  $(call view_run,$(LANE)/picture.log,flow/lib/picture.tcl)

# The routed top is drawn small, with its routes from M3 up, since the
# lower layers only fill the picture with grey.
doc/layout/txeq.png: $(TOP)/final.def $(LANE)/txeq_lane.lef flow/lib/picture.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< EXTRA_LEFS="$(MEMORY_LEFS) $(LANE)/txeq_lane.lef" PICTURE=$@ PICTURE_WIDTH=640 \
	  PICTURE_HIDDEN_LAYERS="M1 M2" \
	  $(call view_run,$(TOP)/picture.log,flow/lib/picture.tcl)

# The routed top with every routing layer left out, for the README: the
# partitions, memories, channels and the north band's cells. The viewer
# draws no standard cell at widths much under 1,600 pixels.
ROUTING_LAYERS := $(foreach n,2 3 4 5 6 7 8 9,M$(n)) $(foreach n,0 1 2 3 4 5 6 7 8,V$(n))
doc/layout/txeq_overview.png: $(TOP)/final.def $(LANE)/txeq_lane.lef flow/lib/picture.tcl
	@mkdir -p $(@D)
	DEF_FILE=$< EXTRA_LEFS="$(MEMORY_LEFS) $(LANE)/txeq_lane.lef" PICTURE=$@ PICTURE_WIDTH=1600 \
	  PICTURE_HIDDEN_LAYERS="$(ROUTING_LAYERS)" \
	  $(call view_run,$(TOP)/picture_overview.log,flow/lib/picture.tcl)

# Clock tree, routing and the finished views
-include flow/lane_backend.mk
-include flow/top_backend.mk

# Flat timing across both levels
-include flow/flat.mk

# Worst slack by path class at both levels
-include flow/classes.mk

# Hand-off views of both levels
-include flow/views.mk
