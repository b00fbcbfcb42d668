# Hand-off views of both levels, written from the routed layouts

VIEWS := build/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_LEVELS := txeq_lane txeq
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := scripts/write_views.tcl flow/lib/backend.tcl flow/lib/views.tcl $(LAYOUT_HOOKS) /opt/signoff/sdc.tcl

# Routed database of each level that the chip takes
VIEW_DB_txeq_lane := $(PNR)/txeq_lane
VIEW_DB_txeq := $(PNR)/txeq-ro-write

# Layout views and macro timing of each level
# The top reads the lane's views that its own sign-off reads, one a corner,
# and the memories' typical view at every corner.
MEMORY_LIBS := $(foreach master,fakeram_256x64 fakeregfile_128x64 fakeregfile_32x46,$(KIT_DIR)/lib/NLDM/$(master).lib)
LANE_TYPICAL_VIEW := $(LANE)/txeq_lane_typical.lib

VIEW_LEFS_txeq_lane := $(KIT_LEFS)
VIEW_LEFS_txeq := $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef
VIEW_MACRO_LIBS_txeq_lane :=
VIEW_MACRO_LIBS_txeq := $(MEMORY_LIBS) $(LANE_SLOW_VIEW) $(LANE_TYPICAL_VIEW) $(LANE_FAST_VIEW)
macro_libs_txeq_lane := MACRO_LIBS_SS= MACRO_LIBS_TT= MACRO_LIBS_FF=
macro_libs_txeq := MACRO_LIBS_SS="$(MEMORY_LIBS) $(LANE_SLOW_VIEW)" \
  MACRO_LIBS_TT="$(MEMORY_LIBS) $(LANE_TYPICAL_VIEW)" MACRO_LIBS_FF="$(MEMORY_LIBS) $(LANE_FAST_VIEW)"

# The supply pins that the next level connects
VIEW_SUPPLY_LAYER_txeq_lane := M5
VIEW_SUPPLY_LAYER_txeq := M9

# $(call view_env,LEVEL)
view_env = DESIGN=$(1) DB_FILE=$(VIEW_DB_$(1))/final.odb SPEF_FILE=$(VIEW_DB_$(1))/final.spef \
  VIEW_LEFS="$(VIEW_LEFS_$(1))" $(macro_libs_$(1))

# Files of the routed layout, taken as the flow left them
copy_view = @test -s $< || { echo "views: $< is missing or empty"; exit 1; }; mkdir -p $(@D); cp $< $@

# Mode constraints that an integrator can read without the sign-off helper,
# at any corner
# $(call check_standalone,SDC)
check_standalone = if grep -n -E '^[[:space:]]*source[[:space:]]|at_mean_arrival|mean_clock_arrival|/opt/signoff' $(1); then \
  echo "views: $(1) sources or calls the sign-off helper"; exit 1; fi; \
  if grep -n -E '^set_driving_cell .*-library ' $(1); then echo "views: $(1) names one corner's library"; exit 1; fi

# $(call level_views,LEVEL)
define level_views
$(VIEWS)/$(1)/$(1).gds: $(VIEW_DB_$(1))/final.gds
	$$(copy_view)
$(VIEWS)/$(1)/$(1).odb: $(VIEW_DB_$(1))/final.odb
	$$(copy_view)
$(VIEWS)/$(1)/$(1).def: $(VIEW_DB_$(1))/final.def
	$$(copy_view)
$(VIEWS)/$(1)/$(1).spef: $(VIEW_DB_$(1))/final.spef
	$$(copy_view)

$(VIEW_LOGS)/$(1)/layout.sha256: $(VIEW_DB_$(1))/final.odb $(VIEW_LEFS_$(1)) $(VIEW_SCRIPTS) FORCE
	$$(input_sums)
$(VIEWS)/$(1)/$(1).v $(VIEW_ABSTRACT_$(1)) &: $(VIEW_LOGS)/$(1)/layout.sha256
	@mkdir -p $(VIEWS)/$(1)
	$$(call view_env,$(1)) VIEW_STEP=layout OUT=$(VIEWS)/$(1)/$(1).v ABSTRACT=$(VIEW_ABSTRACT_$(1)) \
	  $$(call layout_run,$(VIEW_LOGS)/$(1)/layout.log,scripts/write_views.tcl)

VIEW_FILES_$(1) := $(foreach kind,gds lef v spef odb def,$(VIEWS)/$(1)/$(1).$(kind)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc $(VIEWS)/$(1)/$(1).$(mode).references.tsv)
endef

# Liberty at one corner, from the functional constraints
# $(call liberty_view,LEVEL,CORNER)
define liberty_view
$(VIEW_LOGS)/$(1)/liberty_$(2).sha256: $(VIEW_DB_$(1))/final.odb $(VIEW_DB_$(1))/final.spef constraints/$(1).func.sdc \
    $(VIEW_LEFS_$(1)) $(VIEW_MACRO_LIBS_$(1)) $(VIEW_SCRIPTS) FORCE
	$$(input_sums)
$(VIEWS)/$(1)/$(1)_$(2).lib: $(VIEW_LOGS)/$(1)/liberty_$(2).sha256
	@mkdir -p $(VIEWS)/$(1)
	$$(call view_env,$(1)) VIEW_STEP=liberty CORNER=$(2) SDC_FILE=constraints/$(1).func.sdc OUT=$$@ \
	  $$(call layout_run,$(VIEW_LOGS)/$(1)/liberty_$(2).log,scripts/write_views.tcl)
endef

# Constraints of one mode as the timer holds them, with the clock arrival
# at each reference pin that they name
# $(call sdc_view,LEVEL,MODE)
define sdc_view
$(VIEW_LOGS)/$(1)/sdc_$(2).sha256: $(VIEW_DB_$(1))/final.odb $(VIEW_DB_$(1))/final.spef constraints/$(1).$(2).sdc \
    $(VIEW_LEFS_$(1)) $(VIEW_MACRO_LIBS_$(1)) $(VIEW_SCRIPTS) FORCE
	$$(input_sums)
$(VIEWS)/$(1)/$(1).$(2).sdc $(VIEWS)/$(1)/$(1).$(2).references.tsv &: $(VIEW_LOGS)/$(1)/sdc_$(2).sha256
	@mkdir -p $(VIEWS)/$(1)
	$$(call view_env,$(1)) VIEW_STEP=sdc SDC_FILE=constraints/$(1).$(2).sdc OUT=$(VIEWS)/$(1)/$(1).$(2).sdc \
	  REFERENCES=$(VIEWS)/$(1)/$(1).$(2).references.tsv \
	  $$(call layout_run,$(VIEW_LOGS)/$(1)/sdc_$(2).log,scripts/write_views.tcl)
endef

# The lane's abstract is the one that the top was built with, and the
# top's is written beside its netlist.
VIEW_ABSTRACT_txeq := $(VIEWS)/txeq/txeq.lef
$(VIEWS)/txeq_lane/txeq_lane.lef: $(LANE)/txeq_lane.lef
	$(copy_view)

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))
$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(level),$(corner)))))
$(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call sdc_view,$(level),$(mode)))))

VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(VIEW_FILES_$(level)))

# $(call check_abstract,LEF,LEVEL)
check_abstract = python3 scripts/check_abstract.py $(1) --macro $(2) --netlist $(VIEWS)/$(2)/$(2).v \
  --supply-layer $(VIEW_SUPPLY_LAYER_$(2))

# Every scan input of the lane keeps its hold arc in the flow's views and
# the hand-off ones, which the top times in shift mode (flow/lib/views.tcl).
LANE_SCAN_ARCS := $(foreach bit,0 1 2 3 4 5 6,'scan_in[$(bit)]:core_clk:hold_rising') 'scan_in[7]:dac_clk:hold_rising'

# Spare cells of both levels (flow/spares.mk)
VIEW_SPARES := $(VIEWS)/txeq_lane/spares.tsv $(VIEWS)/txeq/spares.tsv

.PHONY: views
views: $(VIEW_FILES) $(VIEW_SPARES)
	python3 scripts/liberty_arcs.py slow=$(LANE_SLOW_VIEW) fast=$(LANE_FAST_VIEW) typical=$(LANE_TYPICAL_VIEW) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/txeq_lane/txeq_lane_$(corner).lib) \
	  $(foreach arc,$(LANE_SCAN_ARCS),--arc $(arc))
	$(foreach level,$(VIEW_LEVELS),$(call check_abstract,$(VIEWS)/$(level)/$(level).lef,$(level)) &&) true
	@$(foreach sdc,$(filter %.sdc,$(VIEW_FILES)),$(call check_standalone,$(sdc));) true
	python3 scripts/views_manifest.py $(VIEWS) $(VIEWS)/MANIFEST.txt $(VIEW_FILES) $(VIEW_SPARES)

# Lane model written with the constraints' driving cells, beside the flow's
# fast view and the hand-off one, to show what the driving cells add
VIEW_DRIVERS := build/views-drivers
LANE_ARCS := 'dac_data[0]:dac_clk:rising_edge' 'dac_valid:dac_clk:rising_edge' 'wt_raddr[0]:core_clk:rising_edge' \
  'wt_ren:core_clk:rising_edge' 'wt_page_act:core_clk:rising_edge' 'frm_data[0]:core_clk:setup_rising' \
  'frm_data[0]:core_clk:hold_rising' 'wt_rdata[0]:core_clk:setup_rising' 'wt_rdata[0]:core_clk:hold_rising'

.PHONY: views-drivers
views-drivers: $(VIEWS)/txeq_lane/txeq_lane_FF.lib $(LANE_FAST_VIEW)
	@mkdir -p $(VIEW_DRIVERS)
	$(call view_env,txeq_lane) VIEW_STEP=liberty CORNER=FF SDC_FILE=constraints/txeq_lane.func.sdc KEEP_DRIVING_CELLS=1 \
	  OUT=$(VIEW_DRIVERS)/txeq_lane_FF_drivers.lib \
	  $(call layout_run,$(VIEW_DRIVERS)/liberty_FF_drivers.log,scripts/write_views.tcl)
	python3 scripts/liberty_arcs.py flow=$(LANE_FAST_VIEW) views=$(VIEWS)/txeq_lane/txeq_lane_FF.lib \
	  drivers=$(VIEW_DRIVERS)/txeq_lane_FF_drivers.lib $(foreach arc,$(LANE_ARCS),--arc $(arc)) \
	  > $(VIEW_DRIVERS)/txeq_lane_FF.arcs; status=$$?; cat $(VIEW_DRIVERS)/txeq_lane_FF.arcs; exit $$status

# The top's ports timed from its Liberty models at SS and FF and its
# abstract, in a wrapper with its own ports, beside the same ports timed on
# the routed top of a sign-off run of the same layout. The models cannot
# hold a bound set with -ignore_clock_latency (the resets, and the scan ports
# in functional mode), so those ports are left out.
VIEW_CHECK := build/views-check
VIEWS_SIGNOFF ?= build/signoff/txeq_ro_write
VIEW_CASES := $(VIEW_CHECK)/cases
VIEW_PORT_GROUPS := {smp_* {setup hold}} {lb_* {setup hold}} {sts_* {setup hold}} {dac_data* {setup hold}} \
  {dac_valid* {setup hold}}
# The written constraints count the port budgets from one register for all
# three corners, where sign-off picks one a corner, so the views may read a
# little better than sign-off.
VIEW_TOLERANCE := 5

# $(call model_env,SS_LIBERTY,REPORT)
model_env = PORT_VIEW=model DESIGN=txeq TOP=txeq_boundary VIEW_LEFS="$(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(VIEWS)/txeq/txeq.lef" \
  LIBERTY_SS=$(1) LIBERTY_FF=$(VIEWS)/txeq/txeq_FF.lib NETLIST=$(VIEW_CHECK)/txeq_boundary.v \
  SDC_FILE=$(VIEW_CHECK)/txeq.func.boundary.sdc PORT_GROUPS="$(VIEW_PORT_GROUPS)" REPORT=$(2)

# $(call written_env,CORNER,LANE_VIEW)
written_env = PORT_VIEW=layout CORNER=$(1) DESIGN=txeq TOP=txeq VIEW_LEFS="$(VIEW_LEFS_txeq)" \
  MACRO_LIBS="$(MEMORY_LIBS) $(2)" NETLIST=$(VIEWS)/txeq/txeq.v SPEF_FILE=$(VIEWS)/txeq/txeq.spef \
  SDC_FILE=$(VIEWS)/txeq/txeq.func.sdc PORT_GROUPS="$(VIEW_PORT_GROUPS)" REPORT=$(VIEW_CHECK)/written_$(1).rpt

# $(call signoff_ports_env,CORNER,LANE_VIEW)
signoff_ports_env = PORT_VIEW=layout CORNER=$(1) DESIGN=txeq TOP=txeq VIEW_LEFS="$(VIEW_LEFS_txeq)" \
  MACRO_LIBS="$(MEMORY_LIBS) $(2)" NETLIST=$(VIEWS_SIGNOFF)/layout/final.v \
  SPEF_FILE=$(VIEWS_SIGNOFF)/parasitics/$(1).spef SDC_FILE=constraints/txeq.func.sdc \
  PORT_GROUPS="$(VIEW_PORT_GROUPS)" REPORT=$(VIEW_CHECK)/signoff_$(1).rpt

# The written constraints are also read alone on the top's own netlist and
# parasitics at SS and FF. Each check then fails on a broken copy: the SS
# model with the late arc of sts_data[0] 200 ps slower, the written
# constraints sourcing the sign-off helper again or with a driving cell
# from the SS library, the top's abstract without its VDD pin, and a
# Liberty session without its parasitics.
VIEW_CHECK_SCRIPTS := scripts/wrap_block.py scripts/boundary_sdc.py scripts/check_port_timing.tcl \
  scripts/compare_port_timing.py scripts/check_abstract.py tests/cases/views/make_bad_views.py

.PHONY: views-check
views-check: $(VIEW_FILES_txeq) $(VIEW_CHECK_SCRIPTS)
	@mkdir -p $(VIEW_CASES)
	@cmp -s $(VIEWS_SIGNOFF)/layout/final.def $(VIEWS)/txeq/txeq.def || { \
	  echo "views: $(VIEWS_SIGNOFF) is no sign-off run of the layout in $(VIEWS)/txeq"; exit 1; }
	python3 scripts/wrap_block.py $(VIEWS)/txeq/txeq.v txeq txeq_boundary $(VIEW_CHECK)/txeq_boundary.v
	python3 scripts/boundary_sdc.py $(VIEWS)/txeq/txeq.func.sdc $(VIEWS)/txeq/txeq.func.references.tsv \
	  $(VIEW_CHECK)/txeq.func.boundary.sdc
	$(call model_env,$(VIEWS)/txeq/txeq_SS.lib,$(VIEW_CHECK)/model.rpt) \
	  $(call layout_run,$(VIEW_CHECK)/model.log,scripts/check_port_timing.tcl)
	$(call written_env,SS,$(LANE_SLOW_VIEW)) $(call layout_run,$(VIEW_CHECK)/written_SS.log,scripts/check_port_timing.tcl)
	$(call written_env,FF,$(LANE_FAST_VIEW)) $(call layout_run,$(VIEW_CHECK)/written_FF.log,scripts/check_port_timing.tcl)
	$(call signoff_ports_env,SS,$(LANE_SLOW_VIEW)) $(call view_run,$(VIEW_CHECK)/signoff_SS.log,scripts/check_port_timing.tcl)
	$(call signoff_ports_env,FF,$(LANE_FAST_VIEW)) $(call view_run,$(VIEW_CHECK)/signoff_FF.log,scripts/check_port_timing.tcl)
	python3 scripts/compare_port_timing.py $(VIEW_CHECK)/model.rpt $(VIEW_CHECK)/signoff_SS.rpt \
	  $(VIEW_CHECK)/signoff_FF.rpt --tolerance $(VIEW_TOLERANCE) \
	  --column written=$(VIEW_CHECK)/written_SS.rpt,$(VIEW_CHECK)/written_FF.rpt > $(VIEW_CHECK)/comparison.rpt; \
	  status=$$?; cat $(VIEW_CHECK)/comparison.rpt; exit $$status
	python3 tests/cases/views/make_bad_views.py slow-arc $(VIEWS)/txeq/txeq_SS.lib $(VIEW_CASES)/slow_sts.lib \
	  --pin 'sts_data[0]' --related core_clk --add 200
	@if $(call model_env,$(VIEW_CASES)/slow_sts.lib,$(VIEW_CASES)/slow_sts.rpt) \
	  $(call layout_status,$(VIEW_CASES)/slow_sts.log,scripts/check_port_timing.tcl); then \
	  echo "the port timing passed sts_data[0] 200 ps late"; exit 1; fi
	grep "^FAIL  sts_\*.*setup.*SS.*sts_data\[0\]" $(VIEW_CASES)/slow_sts.rpt
	python3 tests/cases/views/make_bad_views.py source-line $(VIEWS)/txeq/txeq.func.sdc $(VIEW_CASES)/sourced.sdc
	@if ( $(call check_standalone,$(VIEW_CASES)/sourced.sdc) ) > $(VIEW_CASES)/sourced.txt; then \
	  echo "the standalone check passed a sourced helper"; exit 1; fi
	grep "sources or calls the sign-off helper" $(VIEW_CASES)/sourced.txt
	python3 tests/cases/views/make_bad_views.py corner-library $(VIEWS)/txeq/txeq.func.sdc $(VIEW_CASES)/tied.sdc
	@if ( $(call check_standalone,$(VIEW_CASES)/tied.sdc) ) > $(VIEW_CASES)/tied.txt; then \
	  echo "the standalone check passed a driving cell from the SS library"; exit 1; fi
	grep "names one corner's library" $(VIEW_CASES)/tied.txt
	python3 tests/cases/views/make_bad_views.py no-supply $(VIEWS)/txeq/txeq.lef $(VIEW_CASES)/no_supply.lef --net VDD
	@if $(call check_abstract,$(VIEW_CASES)/no_supply.lef,txeq) > $(VIEW_CASES)/no_supply.txt; then \
	  echo "the abstract check passed a LEF without VDD"; exit 1; fi
	grep "^FAIL  power pins" $(VIEW_CASES)/no_supply.txt
	@if $(call view_env,txeq) VIEW_STEP=liberty CORNER=SS SDC_FILE=constraints/txeq.func.sdc \
	  SPEF_FILE=$(VIEW_CASES)/missing.spef OUT=$(VIEW_CASES)/missing.lib \
	  $(call layout_status,$(VIEW_CASES)/missing.log,scripts/write_views.tcl); then \
	  echo "the Liberty step ran without its parasitics"; exit 1; fi
	grep -o "views: input .*missing.spef is missing or empty" $(VIEW_CASES)/missing.log
