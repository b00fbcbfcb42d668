# Synthesis and equivalence steps, for inclusion in the project's Makefile

BUILD ?= build
THREADS ?= 4
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
PYTHON ?= python3
RTL_DIR ?= rtl
SDC_HELPER ?= /opt/signoff/sdc.tcl

tools_dir := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
synth_levels := txeq_lane txeq

.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/synth/%/sources.f $(BUILD)/synth/%/inputs.sha256
.PHONY: synth $(addprefix synth-,$(synth_levels)) equiv-txeq_lane tools-force

# Content stamps
# A step's inputs are summed into FILE.new on every call, and FILE is
# replaced only when the sums differ. Its date then moves with the content
# alone, so make reruns the step on an edit and not on a touch or checkout.
replace_if_changed = if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi

# RTL of a level
# Every name txeq_* that has a file NAME.sv in the level's RTL folder is
# followed, since each file holds one module or package. Packages come first,
# txeq_pkg before the others. The walk stops at $(2), which is read for its
# ports but not built.
define rtl_closure
todo="$(1)"; seen=" "; \
while [ -n "$$todo" ]; do \
  set -- $$todo; name=$$1; shift; todo="$$*"; \
  case "$$seen" in *" $$name "*) continue;; esac; \
  seen="$$seen$$name "; \
  if [ "$$name" = "$(2)" ]; then continue; fi; \
  for used in $$(grep -ow 'txeq_[a-z0-9_]*' $(3)/$$name.sv | sort -u); do \
    if [ -f $(3)/$$used.sv ]; then todo="$$todo $$used"; fi; \
  done; \
done; \
for name in $$seen; do \
  case $$name in txeq_pkg) echo "0 $$name";; *_pkg) echo "1 $$name";; *) echo "2 $$name";; esac; \
done | sort | while read rank name; do echo $(3)/$$name.sv; done
endef

# Synthesis
# A level's folder may hold another build of a top (synth_top_LEVEL) from
# another RTL folder (synth_rtl_LEVEL), as a change on a released database
# needs both its start and its new netlist.

synth_resets_txeq_lane := core_rst_n dac_rst_n
synth_resets_txeq := core_rst_n dac_rst_n0 dac_rst_n1 dac_rst_n2 dac_rst_n3 mon_rst_n
synth_stop_txeq := txeq_lane
synth_blackbox_txeq := blackbox txeq_lane
synth_top = $(or $(synth_top_$(1)),$(1))
synth_rtl = $(or $(synth_rtl_$(1)),$(RTL_DIR))
synth_words = top $(call synth_top,$(1)) out $(BUILD)/synth/$(1) sdc constraints/$(call synth_top,$(1)).func.sdc \
  sources $(BUILD)/synth/$(1)/sources.f resets '$(synth_resets_$(call synth_top,$(1)))' \
  $(synth_blackbox_$(call synth_top,$(1)))

synth: $(addprefix synth-,$(synth_levels))

$(addprefix synth-,$(synth_levels)): synth-%: $(BUILD)/synth/%/synth.v

$(BUILD)/synth/%/sources.f: tools-force
	@mkdir -p $(@D)
	@{ $(call rtl_closure,$(call synth_top,$*),$(synth_stop_$(call synth_top,$*)),$(call synth_rtl,$*)); } > $@.new
	@$(call replace_if_changed,$@)

$(BUILD)/synth/%/inputs.sha256: $(BUILD)/synth/%/sources.f tools-force
	@{ echo "$(call synth_words,$*)"; $(GATESYN) --version; \
	   sha256sum $$(cat $<) $(tools_dir)/synth.tcl constraints/$(call synth_top,$*).func.sdc $(SDC_HELPER); } > $@.new
	@$(call replace_if_changed,$@)

$(BUILD)/synth/%/synth.v: $(BUILD)/synth/%/inputs.sha256
	@echo "synthesis of $* in $(@D)"
	@rm -f $@
	@$(GATESYN) --run-record $(@D)/run.json $(tools_dir)/synth.tcl $(call synth_words,$*) \
	  threads $(THREADS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log
	@cat $(@D)/counts.txt

# Equivalence of the lane
# The netlist compared is the last one of CI's flow, the lane after detailed
# placement (scan flops, stitched chains, repair buffers, ties and spares),
# written by the layout tool from its database. eqcheck refuses a path
# through a symbolic link and inputs in its working folder, so it runs in the
# resolved synthesis folder, whose stages/ it reads as hints, with its inputs
# in eq/. The scan outputs are taken off the reference and off the netlist
# copy, because they are tied in the RTL and driven by the chains. scan_en is
# held at 0 for the same reason. The tap cells have no pins and no model, so
# the copy leaves them out.

lane_dir := $(BUILD)/synth/txeq_lane
eq_dir := $(lane_dir)/eq
EQUIV_LANE_DB ?= $(BUILD)/pnr/txeq_lane/place.odb

$(eq_dir)/place.v: $(EQUIV_LANE_DB)
	@mkdir -p $(@D)
	LAYOUT_DB=$< NETLIST=$@ $(call layout_run,$(@D)/place.log,scripts/write_netlist.tcl)

$(eq_dir)/inputs.sha256: $(eq_dir)/place.v $(lane_dir)/synth.v tools-force
	@{ $(GATESYN) --version; $(EQCHECK) --version; \
	   sha256sum $(eq_dir)/place.v $$(cat $(lane_dir)/sources.f) $(tools_dir)/drop_ports.py; } > $@.new
	@$(call replace_if_changed,$@)

$(eq_dir)/ref.v: $(eq_dir)/inputs.sha256
	$(GATESYN) ref --top txeq_lane --ignore-assertions --remove-port scan_out \
	  -o $@ --findings $(@D)/ref.findings $$(cat $(lane_dir)/sources.f) 2> $(@D)/ref.log
	$(PYTHON) $(tools_dir)/drop_ports.py $(eq_dir)/place.v $(@D)/net.v txeq_lane scan_out

# Where the reference holds an x (such as a read past the end of an array),
# the netlist may take any value there, so the job lets such an x match
# whatever serves. Without one the stricter golden_x: free stands.
# $(call eq_job,NETLIST,REPORT FOLDER)
eq_job = { echo "input_paths:"; \
	   echo "  - ['eq/ref.v', 'eq/ref.v.boxes']"; \
	   echo "  - ['$(1)', 'eq/ref.v.boxes']"; \
	   echo "verilog_design1_top: 'txeq_lane'"; \
	   echo "verilog_design2_top: 'txeq_lane'"; \
	   echo "liberty_files: [$$(realpath $$(cat $(lane_dir)/libraries.txt) | sed "s/.*/'&'/" | paste -sd, -)]"; \
	   echo "mode: replace"; \
	   if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(eq_dir)/ref.findings; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['core_clk', 'dac_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "hints: ['stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: '$(2)/report.json'"; \
	   echo "log_file: '$(2)/eqcheck.log'"; }

$(eq_dir)/job.yaml: $(eq_dir)/ref.v tools-force
	@$(call eq_job,eq/net.v,eq) > $@.new
	@$(call replace_if_changed,$@)

# A copy with the netlist's first XOR2 turned into an XNOR2 must be found
# different (exit 1), so that a job that compares nothing can't pass.
planted_dir := $(lane_dir)/eq-planted

$(eq_dir)/passed: $(eq_dir)/job.yaml $(eq_dir)/ref.v
	@rm -f $@
	cd $$(realpath $(lane_dir)) && $(EQCHECK) --config eq/job.yaml
	@mkdir -p $(planted_dir)
	@line=$$(grep -n -m 1 -E '^ *XOR2x[0-9]+_ASAP7_75t_[A-Z]+ _' $(eq_dir)/net.v | cut -d: -f1); \
	  [ -n "$$line" ] || { echo "FAIL no XOR2 to plant the fault in"; exit 1; }; \
	  sed "$${line}s/XOR2x/XNOR2x/" $(eq_dir)/net.v > $(planted_dir)/net.v; \
	  echo "planted: line $$line, $$(sed -n "$${line}p" $(planted_dir)/net.v)"
	@$(call eq_job,eq-planted/net.v,eq-planted) > $(planted_dir)/job.yaml
	@cd $$(realpath $(lane_dir)) && status=0 && $(EQCHECK) --config eq-planted/job.yaml > eq-planted/run.log 2>&1 || status=$$?; \
	  grep -m 1 'Verdict' eq-planted/run.log; \
	  [ $$status -eq 1 ] || { echo "FAIL the planted netlist ended with exit $$status, not 1 (NOT-EQUIVALENT)"; exit 1; }
	@cp $(@D)/inputs.sha256 $@

equiv-txeq_lane: $(eq_dir)/passed

tools-force:
