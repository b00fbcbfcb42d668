# Spare-cell groups of both routed levels, the faults that their check must
# catch, and the hand-off lists of the spares

SPARE_GROUPS_txeq_lane := 49
SPARE_GROUPS_txeq := 103
SPARE_DISTANCE_txeq_lane := 12
SPARE_DISTANCE_txeq := 16
SPARE_FLOP_CLOCK_txeq_lane := tree
SPARE_FLOP_CLOCK_txeq := tie
SPARE_LEFS_txeq_lane = $(KIT_LEFS)
SPARE_LEFS_txeq = $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef
SPARE_DEF_txeq_lane := $(LANE)/final.def
SPARE_DEF_txeq := $(TOP)/final.def
SPARE_CASES := $(PNR)/cases/spares

# $(call check_spares,LEVEL,DEF)
check_spares = python3 scripts/check_spares.py $(2) --lef $(SPARE_LEFS_$(1)) \
  --groups $(SPARE_GROUPS_$(1)) --distance $(SPARE_DISTANCE_$(1)) --flop-clock $(SPARE_FLOP_CLOCK_$(1))

# The FAIL line that each planted fault must give
SPARE_FAIL_lane_input_on_net := spare inputs on their own group's tie net: spare_000_nand20/A on
SPARE_FAIL_lane_hole := every function cell within 12.0 um of a complete group: worst
SPARE_FAIL_lane_placed := every spare FIXED: spare_000_flop PLACED
SPARE_FAIL_lane_output_on_net := spare outputs open: spare_000_inv0/Y on
SPARE_FAIL_lane_off_row := spares on rows, on the site grid and in the row's orientation: spare_000_buf at
SPARE_FAIL_lane_outside_core := spares inside the core .*: spare_000_buf
SPARE_FAIL_lane_unknown_kind := every spare named spare_NNN_KIND with a known kind: spare_000_nand3
SPARE_FAIL_lane_clock_open := spare flops on clock nets: .*spare_000_flop on no net
SPARE_FAIL_lane_clock_on_tie := tie fanout at most 15: .*tielo 16 (1 cells)
SPARE_FAIL_lane_truncated := inputs readable: .*lane_truncated.def: NETS section has no end
SPARE_FAIL_top_hole := every function cell within 16.0 um of a complete group: worst
SPARE_FAIL_top_halo := spares clear of 11 blocks grown by 2.0 x 1.0 um: spare_000_buf by u_weight_ram1.u_macro
SPARE_FAIL_top_channel := spares clear of the 3 channels between 4 txeq_lane partitions: spare_000_buf

# $(call spare_case,LEVEL,CASE,FAULT)
define spare_case
python3 tests/cases/spares/make_bad_def.py $(SPARE_DEF_$(1)) $(SPARE_CASES)/$(2).def $(3)
@if $(call check_spares,$(1),$(SPARE_CASES)/$(2).def) > $(SPARE_CASES)/$(2).txt; then \
  echo "check_spares passed $(2)"; exit 1; fi
grep "^FAIL  $(SPARE_FAIL_$(2))" $(SPARE_CASES)/$(2).txt
endef

.PHONY: check-spares
check-spares: $(LANE)/final.def $(TOP)/final.def $(LANE)/txeq_lane.lef
	@mkdir -p $(SPARE_CASES)
	$(call check_spares,txeq_lane,$(LANE)/final.def)
	$(call check_spares,txeq,$(TOP)/final.def)
	$(call spare_case,txeq_lane,lane_input_on_net,--input-on-net spare_000_nand20 A)
	$(call spare_case,txeq_lane,lane_hole,--remove-central-group)
	$(call spare_case,txeq_lane,lane_placed,--placed spare_000_flop)
	$(call spare_case,txeq_lane,lane_output_on_net,--output-on-net spare_000_inv0 Y)
	$(call spare_case,txeq_lane,lane_off_row,--off-row spare_000_buf)
	$(call spare_case,txeq_lane,lane_outside_core,--outside-core spare_000_buf)
	$(call spare_case,txeq_lane,lane_unknown_kind,--rename spare_000_nand20 spare_000_nand3)
	$(call spare_case,txeq_lane,lane_clock_open,--clock-open spare_000_flop)
	$(call spare_case,txeq_lane,lane_clock_on_tie,--clock-on-tie spare_000_flop)
	grep "^FAIL  spare flops on clock nets: .*spare_000_flop on spare_000_lo" $(SPARE_CASES)/lane_clock_on_tie.txt
	$(call spare_case,txeq_lane,lane_truncated,--truncate)
	@if $(call check_spares,txeq_lane,$(SPARE_CASES)/no_such.def) > $(SPARE_CASES)/lane_missing.txt; then \
	  echo "check_spares passed a missing DEF"; exit 1; fi
	grep "^FAIL  inputs readable: .*no_such.def missing" $(SPARE_CASES)/lane_missing.txt
	@if python3 scripts/check_spares.py $(TOP)/final.def --lef $(KIT_LEFS) $(MEMORY_LEFS) --groups $(SPARE_GROUPS_txeq) \
	  --distance $(SPARE_DISTANCE_txeq) --flop-clock tie > $(SPARE_CASES)/top_no_lane_lef.txt; then \
	  echo "check_spares passed the top without the lane's LEF"; exit 1; fi
	grep "^FAIL  every cell has a LEF: txeq_lane" $(SPARE_CASES)/top_no_lane_lef.txt
	$(call spare_case,txeq,top_hole,--remove-central-group)
	$(call spare_case,txeq,top_halo,--into-halo spare_000_buf u_weight_ram1.u_macro)
	$(call spare_case,txeq,top_channel,--into-channel spare_000_buf u_lane1 u_lane2 --lef $(LANE)/txeq_lane.lef)

# Hand-off lists, the top's with every lane's spares where the top places them
$(VIEWS)/txeq_lane/spares.tsv: $(VIEW_DB_txeq_lane)/final.def scripts/spare_list.py
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@ --lef $(KIT_LEFS)

$(VIEWS)/txeq/spares.tsv: $(VIEW_DB_txeq)/final.def $(VIEW_DB_txeq_lane)/final.def scripts/spare_list.py \
    eco/ro_write/used_spares.tsv
	@mkdir -p $(@D)
	python3 scripts/spare_list.py $< $@ --lef $(KIT_LEFS) $(MEMORY_LEFS) \
	  --partition txeq_lane $(VIEW_DB_txeq_lane)/final.def --used eco/ro_write/used_spares.tsv

.PHONY: spare-list
spare-list: $(VIEWS)/txeq_lane/spares.tsv $(VIEWS)/txeq/spares.tsv

# The placed levels, as CI builds them, and one planted hole
.PHONY: check-spares-placed
check-spares-placed: $(LANE)/place.def $(TOP)/place.def $(LANE)/placed/txeq_lane.lef
	@mkdir -p $(SPARE_CASES)
	$(call check_spares,txeq_lane,$(LANE)/place.def)
	python3 scripts/check_spares.py $(TOP)/place.def --lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/placed/txeq_lane.lef \
	  --groups $(SPARE_GROUPS_txeq) --distance $(SPARE_DISTANCE_txeq) --flop-clock $(SPARE_FLOP_CLOCK_txeq)
	python3 tests/cases/spares/make_bad_def.py $(LANE)/place.def $(SPARE_CASES)/placed_hole.def --remove-central-group
	@if $(call check_spares,txeq_lane,$(SPARE_CASES)/placed_hole.def) > $(SPARE_CASES)/placed_hole.txt; then \
	  echo "check_spares passed a placed lane with a hole"; exit 1; fi
	grep "^FAIL  $(SPARE_FAIL_lane_hole)" $(SPARE_CASES)/placed_hole.txt

# Metal-only trial: the routed lane with a spare inverter wired in front of
# the register at its south-east corner, routed again, and held by sign-off
# to the base layers of the released lane. It changes the function, so it
# is no release database.
SPARE_TRIAL := $(PNR)/txeq_lane-spare-trial
$(SPARE_TRIAL)/final.def: $(LANE)/final.odb flow/txeq_lane/spare_trial.tcl flow/lib/spares.tcl
	@mkdir -p $(@D)
	FLOW_OUT=$(SPARE_TRIAL) START_DB=$(LANE)/final.odb NETLIST=$(LANE_NETLIST) SDC_FILE=$(LANE_SDC) THREADS=$(THREADS) \
	  $(call layout_run,$(SPARE_TRIAL)/trial.log,flow/txeq_lane/spare_trial.tcl)
	@grep "^spare trial" $(SPARE_TRIAL)/trial.log

$(SPARE_TRIAL)/final.gds: $(SPARE_TRIAL)/final.def flow/lib/merge_gds.py
	PLATFORM_DIR=$(KIT_DIR) LEF_FILES="$(KIT_LEFS)" CELL_GDS="$(KIT_GDS)" DEF_FILE=$< GDS_FILE=$@ \
	  $(call gds_run,$(SPARE_TRIAL)/gds.log,flow/lib/merge_gds.py)

.PHONY: spare-trial
spare-trial: $(SPARE_TRIAL)/final.gds
	$(SIGNOFF) run signoff/txeq_lane_spare_trial.toml --only frozen,placement,structure,drc,lvs \
	  --out $(SIGNOFF_OUT)/txeq_lane_spare_trial

# Pictures of the spares over each routed level
.PHONY: spare-pictures
spare-pictures: doc/layout/txeq_lane_spares.png doc/layout/txeq_spares.png

doc/layout/txeq_lane_spares.png: $(LANE)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $@ --lef $(KIT_LEFS) --width 300

doc/layout/txeq_spares.png: $(TOP)/final.def $(LANE)/txeq_lane.lef scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $@ --lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef --width 900
