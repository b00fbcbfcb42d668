# Layout tool calls

LAYOUT_TOOL ?= laypnr
VIEW_TOOL ?= openroad
THREADS ?= 4
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -n 1)

# Options of laypnr's own that the flow takes through procs
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call layout_run,LOG,SCRIPT)
layout_run = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(1) 2>&1 \
  || { tail -n 20 $(1); exit 1; }

# $(call layout_status,LOG,SCRIPT): the session alone, whose exit status a
# check that must fail on a broken copy tests
layout_status = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(1) 2>&1

# $(call view_run,LOG,SCRIPT)
view_run = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -exit -no_splash -threads $(THREADS) $(2) > $(1) 2>&1 \
  || { tail -n 20 $(1); exit 1; }

# Stream and merge of the GDS, in KLayout's batch mode
GDS_TOOL ?= klayout

# $(call gds_run,LOG,SCRIPT)
gds_run = $(GDS_TOOL) -zz -r $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }
