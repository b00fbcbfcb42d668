# Simulator runs: four-state reset of the top and scan shift through the chains

SIM ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
PYTHON ?= python3
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

sim_options = --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ps/1ps

# $(call sim_run,LOG,ARGUMENT_FILES,TOP,OPTIONS)
sim_run = $(SIM) sim $(addprefix -f ,$(2)) --top $(3) $(sim_options) $(4) > $(1) 2>&1 \
  || { tail -n 20 $(1); exit 1; }

sim_packages := rtl/txeq_pkg.sv $(filter-out rtl/txeq_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
sim_macros := $(sort $(wildcard rtl/macros/*.v))
sim_rtl := $(sim_packages) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sim_macros)

# Four-state reset
# Each configuration runs the integration sequence, which must leave no
# unknown output, and the late DAC clock of lane 2, which must.

XPROP := build/xprop
XPROP_LANE_NETLIST ?= build/synth/txeq_lane/synth.v
XPROP_TOP_NETLIST ?= build/synth/txeq/synth.v

xprop_sources_rtl = $(sim_rtl) tests/models/ICGx1_ASAP7_75t_L.v
xprop_sources_lane-netlist = $(filter-out rtl/txeq_lane.sv,$(sim_rtl)) $(XPROP_LANE_NETLIST) $(XPROP)/cells.v
XPROP_BINDS ?=
xprop_sources_netlist = $(sim_macros) $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST) $(XPROP)/cells.v $(XPROP_BINDS)
xprop_netlists_lane-netlist = $(XPROP_LANE_NETLIST)
xprop_netlists_netlist = $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST)
xprop_options_lane-netlist = -nospecify
xprop_options_netlist = -nospecify

.PHONY: xprop xprop-rtl xprop-lane-netlist xprop-netlist xprop-gate-case

xprop: xprop-rtl xprop-lane-netlist xprop-netlist xprop-gate-case

$(XPROP)/cells.v: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(CELL_MODEL_DIR) $@

$(XPROP)/cases/integration.args: tests/cases/xprop/gen_sequence.py
	$(PYTHON) $< $@

$(XPROP)/cases/late_dac_clk2.args: tests/cases/xprop/gen_sequence.py
	$(PYTHON) $< $@ --late-lane 2 --late-cycles 100

xprop-lane-netlist xprop-netlist: $(XPROP)/cells.v

xprop-rtl xprop-lane-netlist xprop-netlist: xprop-%: $(XPROP)/cases/integration.args $(XPROP)/cases/late_dac_clk2.args
	@for netlist in $(xprop_netlists_$*); do \
	  [ -f $$netlist ] || { echo "no netlist $$netlist: run synthesis first"; exit 1; }; done
	@mkdir -p $(XPROP)/$*
	@printf '%s\n' $(xprop_sources_$*) tests/xprop/tb_xprop.sv > $(XPROP)/$*/sources.f
	$(call sim_run,$(XPROP)/$*/integration.log,$(XPROP)/$*/sources.f $(XPROP)/cases/integration.args,tb_xprop,$(xprop_options_$*))
	@grep "xprop PASS" $(XPROP)/$*/integration.log
	$(call sim_run,$(XPROP)/$*/late_dac_clk2.log,$(XPROP)/$*/sources.f $(XPROP)/cases/late_dac_clk2.args,tb_xprop,$(xprop_options_$*))
	@grep "late clock on lane 2" $(XPROP)/$*/late_dac_clk2.log

# A gate whose enable also takes a register without reset, here the step
# size that only an arm loads, stays unknown after the resets, and the RTL
# run must find it.
$(XPROP)/gate-case/txeq_adapt.sv: rtl/txeq_adapt.sv tools/sim.mk
	@mkdir -p $(@D)
	sed 's/assign window_enable = gradient_done || window_busy || !core_rst_n;/assign window_enable = gradient_done || window_busy || !core_rst_n || mu[0];/' $< > $@
	@if cmp -s $< $@; then echo "xprop-gate-case: the window's enable was not found"; exit 1; fi

xprop-gate-case: $(XPROP)/gate-case/txeq_adapt.sv $(XPROP)/cases/integration.args
	@printf '%s\n' $(filter-out rtl/txeq_adapt.sv,$(xprop_sources_rtl)) $< tests/xprop/tb_xprop.sv > $(XPROP)/gate-case/sources.f
	@$(SIM) sim -f $(XPROP)/gate-case/sources.f -f $(XPROP)/cases/integration.args --top tb_xprop $(sim_options) \
	  > $(XPROP)/gate-case/integration.log 2>&1; \
	if grep -q "xprop PASS" $(XPROP)/gate-case/integration.log; then \
	  echo "FAIL the run passed a gate enable from a register without reset"; exit 1; fi; \
	grep -m 1 "clock gate enable unknown" $(XPROP)/gate-case/integration.log || \
	  { echo "FAIL no unknown gate enable reported"; tail -n 20 $(XPROP)/gate-case/integration.log; exit 1; }

# Scan shift
# The netlist is written from the stitched layout on every call. The chain
# table comes from tracing that netlist, and the shift run must match it.
# Two broken copies must then fail: one flop with SE low, which the shift
# run must catch, and one SI tied low, which the trace must catch.

SCANSIM := build/scansim
SCAN_DB_txeq_lane ?= build/pnr/txeq_lane/place.odb
SCAN_DB_txeq ?= build/pnr/txeq/place.odb

scan_tb_txeq_lane := tb_scan_lane
scan_tb_txeq := tb_scan_top
scan_netlists_txeq_lane = $(SCANSIM)/txeq_lane/netlist.v
scan_netlists_txeq = $(SCANSIM)/txeq/netlist.v $(SCANSIM)/txeq_lane/netlist.v
scan_models_txeq = $(sim_macros)
scan_enable_case_txeq_lane := 3
scan_enable_case_txeq := 35
scan_cut_case_txeq_lane := 5
scan_cut_case_txeq := 38

.PHONY: scansim scansim-txeq_lane scansim-txeq sim-force

scansim: scansim-txeq_lane

$(SCANSIM)/cells.v: scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $(CELL_MODEL_DIR) $@

$(SCANSIM)/%/netlist.v: sim-force
	@[ -f $(SCAN_DB_$*) ] || { echo "no stitched layout $(SCAN_DB_$*)"; exit 1; }
	@mkdir -p $(@D)
	LAYOUT_DB=$(SCAN_DB_$*) NETLIST=$@ $(call layout_run,$(@D)/netlist.log,scripts/write_netlist.tcl)

scansim-txeq_lane: $(SCANSIM)/txeq_lane/netlist.v
scansim-txeq: $(SCANSIM)/txeq/netlist.v $(SCANSIM)/txeq_lane/netlist.v

# $(call scan_trace,LEVEL,NETLISTS,TABLE)
scan_trace = $(PYTHON) scripts/scan_chains.py $(2) --top $(1) --cells $(SCANSIM)/cells.v --out $(3)

# $(call scan_sources,LEVEL,NETLISTS)
scan_sources = printf '%s\n' tests/scansim/scan_checker.sv tests/scansim/$(scan_tb_$(1)).sv $(2) \
  $(scan_models_$(1)) $(SCANSIM)/cells.v

scansim-txeq_lane scansim-txeq: scansim-%: $(SCANSIM)/cells.v
	@mkdir -p $(SCANSIM)/$*/cases
	$(call scan_trace,$*,$(scan_netlists_$*),$(SCANSIM)/$*/chains.txt) --report $(SCANSIM)/$*/chains.rpt
	@$(call scan_sources,$*,$(scan_netlists_$*)) > $(SCANSIM)/$*/sources.f
	$(call sim_run,$(SCANSIM)/$*/shift.log,$(SCANSIM)/$*/sources.f,$(scan_tb_$*),-nospecify +chains=$(SCANSIM)/$*/chains.txt)
	@grep "scan shift PASS" $(SCANSIM)/$*/shift.log

	$(PYTHON) tests/cases/scansim/break_chain.py $(SCANSIM)/$*/netlist.v $(SCANSIM)/$*/cases/enable_low.v \
	  --top $* --cells $(SCANSIM)/cells.v --chain $(scan_enable_case_$*) --fault enable-low
	@$(call scan_trace,$*,$(SCANSIM)/$*/cases/enable_low.v $(filter-out $(SCANSIM)/$*/%,$(scan_netlists_$*)),$(SCANSIM)/$*/cases/enable_low.txt) > /dev/null
	@$(call scan_sources,$*,$(SCANSIM)/$*/cases/enable_low.v $(filter-out $(SCANSIM)/$*/%,$(scan_netlists_$*))) \
	  > $(SCANSIM)/$*/cases/enable_low.f
	@if $(SIM) sim -f $(SCANSIM)/$*/cases/enable_low.f --top $(scan_tb_$*) $(sim_options) -nospecify \
	  +chains=$(SCANSIM)/$*/cases/enable_low.txt > $(SCANSIM)/$*/cases/enable_low.log 2>&1; then \
	  echo "shift run missed the flop with SE low on chain $(scan_enable_case_$*)"; exit 1; fi
	@grep "chain $(scan_enable_case_$*) FAIL" $(SCANSIM)/$*/cases/enable_low.log

	$(PYTHON) tests/cases/scansim/break_chain.py $(SCANSIM)/$*/netlist.v $(SCANSIM)/$*/cases/cut.v \
	  --top $* --cells $(SCANSIM)/cells.v --chain $(scan_cut_case_$*) --fault cut
	@if $(call scan_trace,$*,$(SCANSIM)/$*/cases/cut.v $(filter-out $(SCANSIM)/$*/%,$(scan_netlists_$*)),$(SCANSIM)/$*/cases/cut.txt) \
	  > $(SCANSIM)/$*/cases/cut.log; then echo "trace missed the cut on chain $(scan_cut_case_$*)"; exit 1; fi
	@grep "FAIL: chain $(scan_cut_case_$*):" $(SCANSIM)/$*/cases/cut.log

sim-force:
