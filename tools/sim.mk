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

xprop_sources_rtl = $(sim_rtl)
xprop_sources_lane-netlist = $(filter-out rtl/txeq_lane.sv,$(sim_rtl)) $(XPROP_LANE_NETLIST) $(XPROP)/cells.v
xprop_sources_netlist = $(sim_macros) $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST) $(XPROP)/cells.v
xprop_netlists_lane-netlist = $(XPROP_LANE_NETLIST)
xprop_netlists_netlist = $(XPROP_TOP_NETLIST) $(XPROP_LANE_NETLIST)
xprop_options_lane-netlist = -nospecify
xprop_options_netlist = -nospecify

.PHONY: xprop xprop-rtl xprop-lane-netlist xprop-netlist

xprop: xprop-rtl xprop-lane-netlist xprop-netlist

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
