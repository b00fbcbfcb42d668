# Release 1.5: ERRORS bit 9 and ID 0x02 as a metal-only change on release
# 1.4's routed top

ROW_NAME := ro_write
ROW_DIR := eco/$(ROW_NAME)
ROW_PNR := $(PNR)/txeq-ro-write
ROW_SYNTH := build/synth/txeq_ro_write/synth.v

# Release 1.4's RTL
# rtl/ holds release 1.5's change, so release 1.4's top is synthesized from a
# copy with the patch taken back off. The lane's files are the same in both.
RELEASED_RTL := build/release-1.4/rtl
synth_rtl_txeq := $(RELEASED_RTL)
synth_top_txeq_ro_write := txeq

$(RELEASED_RTL)/patched.sha256: $(ROW_DIR)/rtl.patch $(wildcard rtl/*.sv) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $(@D).new
	@if ! cmp -s $(@D).new $@; then \
	  rm -rf $(@D) && mkdir -p $(dir $(@D)) && cp -r rtl $(@D) && \
	  patch -s -R -p1 -d $(dir $(@D)) < $(ROW_DIR)/rtl.patch && \
	  mv $(@D).new $@ && echo "release 1.4's RTL in $(@D)"; \
	else rm $(@D).new; fi

build/synth/txeq/sources.f: $(RELEASED_RTL)/patched.sha256

.PHONY: synth-txeq_ro_write
synth-txeq_ro_write: $(ROW_SYNTH)

# Metal-only stage on release 1.4's final top
# Each step reads release 1.4's databases and writes only into its own
# folder. The patch joins spares with every other cell where it stands, the
# touched nets are routed again with every other net held as a special net,
# and their routes are spliced into the patched DEF.
row_env = $(top_backend_env) FLOW_OUT=$(ROW_PNR) PATCH_TCL=$(ROW_DIR)/patch.tcl
ROW_INPUTS := $(ROW_DIR)/patch.tcl flow/txeq/ro_write.tcl $(TOP_BACKEND_INPUTS)

$(ROW_PNR)/start.odb: $(TOP)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(ROW_PNR)/patch.sha256: $(ROW_PNR)/start.odb $(ROW_INPUTS) FORCE
	$(input_sums)
$(ROW_PNR)/patch.def $(ROW_PNR)/changed_nets.txt $(ROW_PNR)/used_spares.tsv &: $(ROW_PNR)/patch.sha256
	$(row_env) FLOW_STEP=patch $(call layout_run,$(ROW_PNR)/patch.log,flow/txeq/ro_write.tcl)
	@grep "^eco" $(ROW_PNR)/patch.log

$(ROW_PNR)/scratch.def: $(ROW_PNR)/patch.def $(ROW_PNR)/changed_nets.txt scripts/held_nets.py
	python3 scripts/held_nets.py scratch $< $(ROW_PNR)/changed_nets.txt $@ --lef $(firstword $(KIT_LEFS))

$(ROW_PNR)/route.sha256: $(ROW_PNR)/scratch.def $(ROW_INPUTS) FORCE
	$(input_sums)
$(ROW_PNR)/routed.def: $(ROW_PNR)/route.sha256
	$(row_env) FLOW_STEP=route $(call layout_run,$(ROW_PNR)/route.log,flow/txeq/ro_write.tcl)
	python3 scripts/held_nets.py violations $(ROW_PNR)/scratch.drc.rpt $(ROW_PNR)/changed_nets.txt

$(ROW_PNR)/final.def: $(ROW_PNR)/routed.def $(ROW_PNR)/patch.def scripts/held_nets.py
	python3 scripts/held_nets.py splice $(ROW_PNR)/patch.def $< $(ROW_PNR)/changed_nets.txt $@
	python3 scripts/held_nets.py spacing $@ $(ROW_PNR)/changed_nets.txt --lef $(firstword $(KIT_LEFS))

$(ROW_PNR)/final.sha256: $(ROW_PNR)/final.def $(ROW_INPUTS) FORCE
	$(input_sums)
$(ROW_PNR)/final.odb $(ROW_PNR)/final.spef &: $(ROW_PNR)/final.sha256
	$(row_env) FLOW_STEP=finish $(call layout_run,$(ROW_PNR)/final.log,flow/txeq/ro_write.tcl)
	@tail -n 1 $(ROW_PNR)/final.log

$(ROW_PNR)/final.gds: $(ROW_PNR)/final.def $(LANE)/final.gds scripts/merge_gds.py
	TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt IN_DEF=$(ROW_PNR)/final.def IN_LEFS="$(TOP_LEFS)" \
	  IN_GDS="$(TOP_CELL_GDS) $(LANE)/final.gds" \
	  ALLOW_EMPTY="fake.*" OUT_GDS=$@ DESIGN=txeq \
	  $(call gds_run,$(ROW_PNR)/gds.log,scripts/merge_gds.py)

# The used spares, committed as the list that the spare check and the
# hand-off list read, must be those that the patch step chose
ROW_USED := $(ROW_DIR)/used_spares.tsv
.PHONY: check-used-spares
check-used-spares: $(ROW_PNR)/used_spares.tsv
	@cmp -s $< $(ROW_USED) || { echo "FAIL $(ROW_USED) differs from the patch step's $<:"; diff $(ROW_USED) $< | head; exit 1; }
	@echo "check-used-spares: $(ROW_USED) as the patch step wrote it, $$(($$(wc -l < $<) - 1)) spares"

# Release 1.4's final DEFs, which the change starts from, byte for byte
RELEASED_DEFS := $(LANE)/final.def c2b4db2070d15385899a57d7a234061ee2a6cf6ec098818c217bd404cda98156 \
  $(TOP)/final.def c9028edd4d08941f2632db8501dc5b6daf080ab71f0371510198a839b9f7c842
.PHONY: check-released-defs
check-released-defs: $(LANE)/final.def $(TOP)/final.def
	@python3 -c "import hashlib, sys; args = sys.argv[1:]; \
	  bad = [path for path, want in zip(args[::2], args[1::2]) \
	         if hashlib.sha256(open(path, 'rb').read()).hexdigest() != want]; \
	  [print('FAIL %s differs from release 1.4' % path) for path in bad]; sys.exit(1 if bad else 0)" $(RELEASED_DEFS)
	@echo "check-released-defs: lane and top final DEFs are release 1.4's"

.PHONY: layout-ro-write signoff-txeq_ro_write
layout-ro-write: $(ROW_PNR)/final.odb $(ROW_PNR)/final.gds

signoff-txeq_ro_write: layout-ro-write $(ROW_SYNTH) signoff-txeq_lane
	$(SIGNOFF) run signoff/txeq_ro_write.toml --release --out $(SIGNOFF_OUT)/txeq_ro_write

# Own checks on the patched top
# The released top's targets run again with TOP naming the patched folder,
# and its databases taken as they are, so that nothing of the top's flow is
# rebuilt there. The tree stage is release 1.4's, which the change keeps,
# and the planted faults go into the patched databases' copies.
ROW_SIGNOFF := $(SIGNOFF_OUT)/txeq_ro_write
ROW_KEEP := $(foreach file,final.odb final.def final.spef tree.odb,-o $(ROW_PNR)/$(file)) -o $(NO_OFFSET)/tree.odb
row_check = $(MAKE) --no-print-directory TOP=$(ROW_PNR) TOP_CASES=$(ROW_PNR)/cases $(ROW_KEEP)

$(ROW_PNR)/tree.odb: $(TOP)/tree.odb
	cp $< $@

.PHONY: check-backend-ro-write check-floorplan-ro-write check-spares-ro-write scansim-ro-write xprop-ro-write
check-backend-ro-write: $(ROW_PNR)/final.odb $(ROW_PNR)/final.def $(ROW_PNR)/tree.odb $(NO_OFFSET)/tree.odb
	$(row_check) check-backend-txeq clock-insertion-txeq check-pins-txeq

# The floorplan check on the patched top's final DEF, and once on a copy
# with a partition turned, which it must fail
check-floorplan-ro-write: $(ROW_PNR)/final.def $(LANE)/placed/txeq_lane.lef
	@mkdir -p $(ROW_PNR)/cases
	python3 scripts/check_floorplan.py txeq $< --lef $(LANE)/placed/txeq_lane.lef
	python3 tests/cases/floorplan/make_bad_def.py $< $(ROW_PNR)/cases/macro_r90.def --macro-r90 u_lane1
	@if python3 scripts/check_floorplan.py txeq $(ROW_PNR)/cases/macro_r90.def --lef $(LANE)/placed/txeq_lane.lef \
	  > $(ROW_PNR)/cases/macro_r90.txt; then echo "check missed a macro in R90"; exit 1; fi
	grep "FAIL  macros in R0 or MY: u_lane1 in W" $(ROW_PNR)/cases/macro_r90.txt

# Used spares from the committed list, the others held to the plan. A used
# spare left off the list, and the list on a top where nothing uses them,
# must each fail.
ROW_SPARE_CHECK = python3 scripts/check_spares.py $(1) --lef $(SPARE_LEFS_txeq) --groups $(SPARE_GROUPS_txeq) \
  --distance $(SPARE_DISTANCE_txeq) --flop-clock $(SPARE_FLOP_CLOCK_txeq) --used $(2) --aim 25
check-spares-ro-write: $(ROW_PNR)/final.def $(TOP)/final.def $(ROW_USED) check-used-spares
	@mkdir -p $(ROW_PNR)/cases
	$(call ROW_SPARE_CHECK,$(ROW_PNR)/final.def,$(ROW_USED))
	grep -v "^spare_047_oai21" $(ROW_USED) > $(ROW_PNR)/cases/used_missing.tsv
	@if $(call ROW_SPARE_CHECK,$(ROW_PNR)/final.def,$(ROW_PNR)/cases/used_missing.tsv) \
	  > $(ROW_PNR)/cases/used_missing.txt; then echo "check_spares passed a used spare left off the list"; exit 1; fi
	grep "^FAIL  spare outputs open: spare_047_oai21/Y" $(ROW_PNR)/cases/used_missing.txt
	@if $(call ROW_SPARE_CHECK,$(TOP)/final.def,$(ROW_USED)) > $(ROW_PNR)/cases/used_idle.txt; then \
	  echo "check_spares passed the list on release 1.4's top"; exit 1; fi
	grep "^FAIL  used spares drive logic: spare_037_inv0" $(ROW_PNR)/cases/used_idle.txt

# Scan shift through every chain and the four-state run, on the netlist of
# the patched database
ROW_SCANSIM := build/scansim-ro-write
scansim-ro-write: $(ROW_PNR)/final.odb
	$(MAKE) --no-print-directory scansim-txeq SCANSIM=$(ROW_SCANSIM) SCAN_DB_txeq=$(ROW_PNR)/final.odb \
	  SCAN_DB_txeq_lane=$(LANE)/place.odb

xprop-ro-write: scansim-ro-write
	$(MAKE) --no-print-directory xprop-netlist XPROP=build/xprop-ro-write \
	  XPROP_TOP_NETLIST=$(ROW_SCANSIM)/txeq/netlist.v XPROP_BINDS=tests/xprop/bind_layout_gates.sv

# The rule's spacing once more on a route that the router made without the
# widened shapes, which must fail
ROW_PLAIN := $(ROW_PNR)/cases/plain
.PHONY: check-rule-spacing-ro-write
check-rule-spacing-ro-write: $(ROW_PNR)/final.def
	@mkdir -p $(ROW_PLAIN)
	python3 scripts/held_nets.py scratch $(ROW_PNR)/patch.def $(ROW_PNR)/changed_nets.txt $(ROW_PLAIN)/scratch.def \
	  --lef $(firstword $(KIT_LEFS)) --plain
	$(row_env) FLOW_OUT=$(ROW_PLAIN) FLOW_STEP=route $(call layout_run,$(ROW_PLAIN)/route.log,flow/txeq/ro_write.tcl)
	python3 scripts/held_nets.py splice $(ROW_PNR)/patch.def $(ROW_PLAIN)/routed.def $(ROW_PNR)/changed_nets.txt \
	  $(ROW_PLAIN)/final.def
	@if python3 scripts/held_nets.py spacing $(ROW_PLAIN)/final.def $(ROW_PNR)/changed_nets.txt \
	  --lef $(firstword $(KIT_LEFS)) > $(ROW_PLAIN)/spacing.txt; then \
	  echo "the spacing check passed a route without the rule's margins"; exit 1; fi
	grep "^FAIL  32 changed nets" $(ROW_PLAIN)/spacing.txt
	printf 'violation type: Short\n\tsrcs: net:eco_ro_write_id_read net:_00296_\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M3\n' \
	  > $(ROW_PLAIN)/short.rpt
	@if python3 scripts/held_nets.py violations $(ROW_PLAIN)/short.rpt $(ROW_PNR)/changed_nets.txt \
	  > $(ROW_PLAIN)/short.txt; then echo "the violation check passed a short on a changed net"; exit 1; fi
	grep "^FAIL  no violation on the 32 changed nets: 1 of 1" $(ROW_PLAIN)/short.txt

# Layers whose shapes the change altered, read from the two GDS files, with
# M6 to M9 and V5 up held; holding M5 as well must fail
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ROW_HELD_LAYERS := M6 M7 M8 M9 V5 V6 V7 V8 V9 Pad
ROW_GDS_LAYERS = $(KLAYOUT_PYTHON) scripts/gds_layers.py $(TOP)/final.gds $(ROW_PNR)/final.gds \
  --names $(KIT_DIR)/KLayout/asap7.lyp
.PHONY: gds-layers-ro-write
gds-layers-ro-write: $(TOP)/final.gds $(ROW_PNR)/final.gds scripts/gds_layers.py
	@mkdir -p $(ROW_PNR)/reports $(ROW_PNR)/cases
	$(ROW_GDS_LAYERS) --hold $(ROW_HELD_LAYERS) --tsv $(ROW_PNR)/reports/gds_layers.tsv \
	  > $(ROW_PNR)/reports/gds_layers.txt; status=$$?; cat $(ROW_PNR)/reports/gds_layers.txt; exit $$status
	@if $(ROW_GDS_LAYERS) --hold M5 > $(ROW_PNR)/cases/gds_layers_m5.txt; then \
	  echo "the layer comparison passed with M5 held"; exit 1; fi
	grep "^FAIL  held layers changed: M5 drawing" $(ROW_PNR)/cases/gds_layers_m5.txt

# Picture of the used spares (green) and the changed nets' wires over the
# register block, M2 blue, M3 orange, M4 purple, M5 black
ROW_PICTURE := doc/layout/txeq_ro_write_spares.png
$(ROW_PICTURE): $(ROW_PNR)/final.def $(ROW_USED) $(LANE)/txeq_lane.lef scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $@ --lef $(KIT_LEFS) $(MEMORY_LEFS) $(LANE)/txeq_lane.lef \
	  --used $(ROW_USED) --nets $(ROW_PNR)/changed_nets.txt --window 152 118 206 146 --width 900

.PHONY: own-checks-ro-write
own-checks-ro-write: check-released-defs check-used-spares check-backend-ro-write check-floorplan-ro-write \
  check-spares-ro-write check-rule-spacing-ro-write gds-layers-ro-write scansim-ro-write xprop-ro-write
