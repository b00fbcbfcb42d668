# Continuous integration: every check that runs on a landing

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-model ci-unit ci-function bench-follower ci-early

ci: ci-model check-generated ci-unit ci-function ci-eco-function bench-follower eco-tests-on-released ci-layout \
  equiv-txeq_lane ci-early check-floorplan

# Reference model
ci-model:
	python3 -m unittest discover -s model -p 'test_*.py'

# Unit testbenches
ci-unit:
	bash tests/unit/run_transforms.sh
	bash tests/unit/run_lane.sh
	bash tests/unit/run_adapt.sh
	bash tests/unit/run_gating.sh
	bash tests/unit/run_top.sh

# Lock, design description, the top-level testbench, coverage and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/txeq_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/txeq_lane-function
	$(SIGNOFF) run signoff/txeq.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/txeq-function

# The release 1.3 patch: its testbench runs and mutants on the patched copy
# of the RTL. Its coverage, like everything after synthesis, runs only in
# make signoff.
.PHONY: ci-eco-function
ci-eco-function: eco-rtl
	$(SIGNOFF) run signoff/txeq_fifo_drops.toml --only lock,design,bench,mutants --out $(CI_OUT)/txeq_fifo_drops-function

# Top-level testbench on the follower run, which sign-off's bench list leaves out
bench-follower:
	sh tests/run_bench.sh +test=follower

# Constraints and taps of each level before routing
ci-early: $(LANE)/place.def build/synth/txeq/synth.v
	$(SIGNOFF) run signoff/txeq_lane.toml --early $(LANE)/place.def --out $(CI_OUT)/txeq_lane-early
	$(SIGNOFF) run signoff/txeq.toml --early build/synth/txeq/synth.v --out $(CI_OUT)/txeq-early
