# Hand-off views of both levels, written from the routed layouts

VIEWS := build/views
VIEW_LOGS := $(VIEWS)/logs
VIEW_LEVELS := txeq_lane txeq
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SCRIPTS := scripts/write_views.tcl flow/lib/backend.tcl $(LAYOUT_HOOKS) /opt/signoff/sdc.tcl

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
view_env = DESIGN=$(1) DB_FILE=$(PNR)/$(1)/final.odb SPEF_FILE=$(PNR)/$(1)/final.spef \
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
$(VIEWS)/$(1)/$(1).gds: $(PNR)/$(1)/final.gds
	$$(copy_view)
$(VIEWS)/$(1)/$(1).odb: $(PNR)/$(1)/final.odb
	$$(copy_view)
$(VIEWS)/$(1)/$(1).def: $(PNR)/$(1)/final.def
	$$(copy_view)
$(VIEWS)/$(1)/$(1).spef: $(PNR)/$(1)/final.spef
	$$(copy_view)

$(VIEW_LOGS)/$(1)/layout.sha256: $(PNR)/$(1)/final.odb $(VIEW_LEFS_$(1)) $(VIEW_SCRIPTS) FORCE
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
$(VIEW_LOGS)/$(1)/liberty_$(2).sha256: $(PNR)/$(1)/final.odb $(PNR)/$(1)/final.spef constraints/$(1).func.sdc \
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
$(VIEW_LOGS)/$(1)/sdc_$(2).sha256: $(PNR)/$(1)/final.odb $(PNR)/$(1)/final.spef constraints/$(1).$(2).sdc \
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

.PHONY: views
views: $(VIEW_FILES)
	$(foreach level,$(VIEW_LEVELS),$(call check_abstract,$(VIEWS)/$(level)/$(level).lef,$(level)) &&) true
	@$(foreach sdc,$(filter %.sdc,$(VIEW_FILES)),$(call check_standalone,$(sdc));) true
	python3 scripts/views_manifest.py $(VIEWS) $(VIEWS)/MANIFEST.txt $(VIEW_FILES)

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
