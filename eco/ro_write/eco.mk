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
	@grep -h "Number of violations = 0" $(ROW_PNR)/route.log | tail -n 1 | grep -q . \
	  || { echo "FAIL the change's nets routed with violations, see $(ROW_PNR)/scratch.drc.rpt"; exit 1; }

$(ROW_PNR)/final.def: $(ROW_PNR)/routed.def $(ROW_PNR)/patch.def scripts/held_nets.py
	python3 scripts/held_nets.py splice $(ROW_PNR)/patch.def $< $(ROW_PNR)/changed_nets.txt $@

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
