# Worst slack by path class: the top read flat with its lanes, and the lane
# alone, from the netlists and parasitics of the sign-off runs

CLASSES := build/path-classes
CLASSES_TOP ?= build/signoff/txeq_ro_write
CLASSES_LANE ?= build/signoff/txeq_lane
CLASSES_DOC := doc/path_classes.rst

# Input folders as the document's command line gives them, where not the
# defaults
classes_top_folder = $(if $(filter-out build/signoff/txeq_ro_write,$(CLASSES_TOP)), CLASSES_TOP=$(CLASSES_TOP))
classes_lane_folder = $(if $(filter-out build/signoff/txeq_lane,$(CLASSES_LANE)), CLASSES_LANE=$(CLASSES_LANE))
classes_folders = $(classes_top_folder)$(classes_lane_folder)

# $(call classes_top_env,MODE,CORNER,LANE_SPEFS,REPORT)
classes_top_env = LEVEL=txeq MODE=$(1) CORNER=$(2) SDC_FILE=constraints/txeq.$(1).sdc \
  TOP_NETLIST=$(CLASSES_TOP)/layout/final.v LANE_NETLIST=$(CLASSES_LANE)/layout/final.v \
  TOP_SPEF=$(CLASSES_TOP)/parasitics/$(2).spef LANE_SPEFS="$(3)" REPORT=$(4)

# $(call classes_lane_env,MODE,CORNER,LANE_SPEF,REPORT)
classes_lane_env = LEVEL=txeq_lane MODE=$(1) CORNER=$(2) SDC_FILE=constraints/txeq_lane.$(1).sdc \
  LANE_NETLIST=$(CLASSES_LANE)/layout/final.v LANE_SPEF=$(3) REPORT=$(4)

# $(call classes_spefs,CORNER,LANES)
classes_spefs = $(foreach lane,$(2),$(lane) $(CLASSES_LANE)/parasitics/$(1).spef)

.PHONY: path-classes path-classes-cases

# The document names the run that made its figures, so it is written only
# when the run is named on the command line: make path-classes
# CLASSES_RUN=path-classes-2. Without a name the classes are only judged.
path-classes: path-classes-cases
	@mkdir -p $(CLASSES)
	@sha256sum $(CLASSES_TOP)/layout/final.v $(CLASSES_LANE)/layout/final.v $(CLASSES_TOP)/parasitics/*.spef \
	  $(CLASSES_LANE)/parasitics/*.spef > $(CLASSES)/inputs.sha256
	@failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    $(call classes_lane_env,$$mode,$$corner,$(CLASSES_LANE)/parasitics/$$corner.spef,$(CLASSES)/txeq_lane.$$mode.$$corner.rpt) \
	      $(call layout_status,$(CLASSES)/txeq_lane.$$mode.$$corner.log,scripts/path_classes.tcl) || failed=1; \
	    $(call classes_top_env,$$mode,$$corner,$(call classes_spefs,$$corner,u_lane0 u_lane1 u_lane2 u_lane3),$(CLASSES)/txeq.$$mode.$$corner.rpt) \
	      $(call layout_status,$(CLASSES)/txeq.$$mode.$$corner.log,scripts/path_classes.tcl) || failed=1; \
	    grep -h -E "^(FAIL|done)" $(CLASSES)/txeq_lane.$$mode.$$corner.rpt $(CLASSES)/txeq.$$mode.$$corner.rpt \
	      || { tail -n 20 $(CLASSES)/txeq.$$mode.$$corner.log; failed=1; }; \
	  done; \
	done; \
	exit $$failed
	@if [ -z "$(CLASSES_RUN)" ]; then echo "no run named, so $(CLASSES_DOC) is left as it is"; else \
	  python3 scripts/path_classes_doc.py $(CLASSES) $(CLASSES_DOC) --run $(CLASSES_RUN) \
	    --command "make path-classes CLASSES_RUN=$(CLASSES_RUN)$(classes_folders)"; fi

# Broken copies, which must fail
# The stale case renames the forward transform in a copy of the script, as
# if the RTL had renamed it (the copy sources the flow's files from the
# project's root, since it lies in the build folder), and the slow case hangs a load on lane 2's
# wt_rdata[45] port net, which the weight read from u_weight_ram2 crosses.
CLASSES_CASES := $(CLASSES)/cases
CLASSES_STALE_SCRIPT := $(CLASSES_CASES)/stale_name.tcl
CLASSES_SLOW_SPEF := $(CLASSES_CASES)/lane2_slow_rdata.spef
# Release 1.4's lane 2 weight read kept +91.8 ps at SS with 1 pF there, so
# the planted load is 1.5 pF, as release 1.3's patched top needed.
CLASSES_SLOW_PF ?= 1.5

path-classes-cases: scripts/path_classes.tcl tests/cases/flat/raise_net_cap.py
	@mkdir -p $(CLASSES_CASES)
	sed -e 's/u_fwd_transform\./u_forward./g' -e 's|\[file dirname \[info script\]\]/\.\./flow/lib/|$(CURDIR)/flow/lib/|' \
	  scripts/path_classes.tcl > $(CLASSES_STALE_SCRIPT)
	@if cmp -s scripts/path_classes.tcl $(CLASSES_STALE_SCRIPT); then echo "stale copy unchanged"; exit 1; fi
	@if $(call classes_lane_env,func,SS,$(CLASSES_LANE)/parasitics/SS.spef,$(CLASSES_CASES)/stale_name.rpt) \
	  $(call layout_status,$(CLASSES_CASES)/stale_name.log,$(CLASSES_STALE_SCRIPT)); then \
	  echo "path classes passed a class whose cells are gone"; exit 1; fi
	grep "FAIL  forward_multipliers: no pins match u_forward" $(CLASSES_CASES)/stale_name.rpt
	python3 tests/cases/flat/raise_net_cap.py $(CLASSES_LANE)/parasitics/SS.spef $(CLASSES_SLOW_SPEF) \
	  --net 'wt_rdata[45]' --add-pf $(CLASSES_SLOW_PF)
	@if $(call classes_top_env,func,SS,$(call classes_spefs,SS,u_lane0 u_lane1) u_lane2 $(CLASSES_SLOW_SPEF) \
	  $(call classes_spefs,SS,u_lane3),$(CLASSES_CASES)/slow_rdata.rpt) \
	  $(call layout_status,$(CLASSES_CASES)/slow_rdata.log,scripts/path_classes.tcl); then \
	  echo "path classes passed lane 2 with $(CLASSES_SLOW_PF) pF on wt_rdata[45]"; exit 1; fi
	grep "FAIL  weight_read_2 func SS setup" $(CLASSES_CASES)/slow_rdata.rpt
	@if grep "FAIL  weight_read_[013] " $(CLASSES_CASES)/slow_rdata.rpt; then \
	  echo "the fault on lane 2 showed in another lane's weight read"; exit 1; fi
