# Flat timing of the top with its lanes read as routed netlists

FLAT := build/flat-timing
FLAT_TOP ?= build/signoff/txeq_ro_write
FLAT_LANE ?= build/signoff/txeq_lane

# $(call flat_env,MODE,CORNER,LANE_SPEFS,REPORT)
flat_env = MODE=$(1) CORNER=$(2) SDC_FILE=constraints/txeq.$(1).sdc \
  TOP_NETLIST=$(FLAT_TOP)/layout/final.v LANE_NETLIST=$(FLAT_LANE)/layout/final.v \
  TOP_SPEF=$(FLAT_TOP)/parasitics/$(2).spef LANE_SPEFS="$(3)" REPORT=$(4)

# $(call flat_spefs,CORNER,LANES)
flat_spefs = $(foreach lane,$(2),$(lane) $(FLAT_LANE)/parasitics/$(1).spef)

.PHONY: flat-timing flat-timing-cases

flat-timing: flat-timing-cases
	@sha256sum $(FLAT_TOP)/layout/final.v $(FLAT_LANE)/layout/final.v $(FLAT_TOP)/parasitics/*.spef \
	  $(FLAT_LANE)/parasitics/*.spef > $(FLAT)/inputs.sha256
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call flat_env,$$mode,$$corner,$(call flat_spefs,$$corner,u_lane0 u_lane1 u_lane2 u_lane3),$(FLAT)/$$mode.$$corner.rpt) \
	      $(call layout_status,$(FLAT)/$$mode.$$corner.log,scripts/flat_timing.tcl) || failed=1; \
	    grep -E "^(pass|FAIL|note)" $(FLAT)/$$mode.$$corner.rpt || { tail -n 20 $(FLAT)/$$mode.$$corner.log; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# Broken copies, which must fail
# The slow case hangs 0.3 pF on lane 2's wt_raddr[0] port net, which the
# weight read crosses, and the open case leaves lane 2's SPEF out.
FLAT_CASES := $(FLAT)/cases
FLAT_SLOW_SPEF := $(FLAT_CASES)/lane2_slow_raddr.spef

flat-timing-cases: scripts/flat_timing.tcl tests/cases/flat/raise_net_cap.py
	@mkdir -p $(FLAT_CASES)
	python3 tests/cases/flat/raise_net_cap.py $(FLAT_LANE)/parasitics/SS.spef $(FLAT_SLOW_SPEF) \
	  --net 'wt_raddr[0]' --add-pf 0.3
	@if $(call flat_env,func,SS,$(call flat_spefs,SS,u_lane0 u_lane1) u_lane2 $(FLAT_SLOW_SPEF) \
	  $(call flat_spefs,SS,u_lane3),$(FLAT_CASES)/slow_raddr.rpt) \
	  $(call layout_status,$(FLAT_CASES)/slow_raddr.log,scripts/flat_timing.tcl); then \
	  echo "flat timing passed a lane with 0.3 pF on wt_raddr[0]"; exit 1; fi
	grep "FAIL  func SS setup boundary" $(FLAT_CASES)/slow_raddr.rpt
	grep -m 1 "Startpoint: u_lane2/" $(FLAT_CASES)/slow_raddr.rpt
	@if $(call flat_env,func,SS,$(call flat_spefs,SS,u_lane0 u_lane1 u_lane3),$(FLAT_CASES)/open_lane2.rpt) \
	  $(call layout_status,$(FLAT_CASES)/open_lane2.log,scripts/flat_timing.tcl); then \
	  echo "flat timing passed without lane 2's SPEF"; exit 1; fi
	grep "FAIL  .* loaded drivers unannotated" $(FLAT_CASES)/open_lane2.rpt
	grep -m 1 "^      u_lane2/" $(FLAT_CASES)/open_lane2.rpt
