# Continuous integration: every check that runs on a landing

SIGNOFF ?= signoff
CI_OUT := build/ci

.PHONY: ci ci-model ci-unit ci-function bench-follower ci-early

ci: ci-model check-generated ci-unit ci-function ci-changed-mutants mutant-proofs bench-follower tests-on-release-1.2 \
  tests-on-release-1.4 ci-layout \
  equiv-txeq_lane ci-early check-floorplan check-spares-placed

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
	$(SIGNOFF) run signoff/txeq_ro_write.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/txeq-function

# Mutants of the top drawn from the register block, which release 1.5 changed
.PHONY: ci-changed-mutants
ci-changed-mutants:
	$(SIGNOFF) run signoff/txeq_changed.toml --only lock,design,bench,mutants --out $(CI_OUT)/txeq_changed-function

# Top-level testbench on the follower run, which sign-off's bench list leaves out
bench-follower:
	sh tests/run_bench.sh +test=follower

# The runs of the FIFO_DROPS register on release 1.2's RTL, where each must
# fail: that RTL, rebuilt by taking release 1.5's and then release 1.3's
# patch back off a copy, answers a REG_RD of 0x08 with PKT_ERR (event header
# 40000002) where the run expects the register's REG_RD header (10100008).
# The runs are taken in their release 1.4 form, which reads ID 0x01 and
# expects no ERRORS bit 9, so that 0x08 read is the first difference.
RELEASE_1_2 := build/release-1.2
.PHONY: tests-on-release-1.2
tests-on-release-1.2:
	@rm -rf $(RELEASE_1_2) && mkdir -p $(RELEASE_1_2)
	@cp -r rtl $(RELEASE_1_2)/rtl
	patch -s -R -p1 -d $(RELEASE_1_2) < eco/ro_write/rtl.patch
	patch -s -R -p1 -d $(RELEASE_1_2) < eco/fifo_drops/rtl.patch
	@python3 -c "import json, sys; d = json.load(open('designs/txeq.json')); \
	  d['files'] = [sys.argv[1] + '/' + f if f.startswith('rtl/') else f for f in d['files']]; \
	  json.dump(d, open(sys.argv[1] + '/txeq.json', 'w'), indent=1)" $(RELEASE_1_2)
	@for run in "fifo_drops +seed=7" packets; do \
	  name=$${run%% *}; log=$(RELEASE_1_2)/$$name.log; \
	  if BENCH_DESIGN=$(RELEASE_1_2)/txeq.json BENCH_BUILD=$(RELEASE_1_2)/bench \
	    sh tests/run_bench.sh +test=$$run +cases=tests/cases/release_1_4/$$name > $$log 2>&1; then \
	    echo "FAIL the $$name run passed on release 1.2's RTL"; exit 1; fi; \
	  grep -m 1 "header: expected 10100008, got 40000002" $$log \
	    || { tail -n 5 $$log; echo "FAIL $$name did not fail on the 0x08 read"; exit 1; }; \
	done
	@echo "tests-on-release-1.2: both FIFO_DROPS runs fail on release 1.2's RTL at the 0x08 read"

# The vectors of release 1.5's ID and RO_WRITE on release 1.4's RTL, rebuilt
# by taking release 1.5's patch back off a copy. Each run must fail at its
# first check, which is the first status word that it reads: packets reads
# ID, which that RTL answers with bits 7:0 at 0x01, and ro_write reads
# ERRORS right behind a write to ID, which there sets no bit 9.
RELEASE_1_4 := build/release-1.4-tests
.PHONY: tests-on-release-1.4
tests-on-release-1.4:
	@rm -rf $(RELEASE_1_4) && mkdir -p $(RELEASE_1_4)
	@cp -r rtl $(RELEASE_1_4)/rtl
	patch -s -R -p1 -d $(RELEASE_1_4) < eco/ro_write/rtl.patch
	@python3 -c "import json, sys; d = json.load(open('designs/txeq.json')); \
	  d['files'] = [sys.argv[1] + '/' + f if f.startswith('rtl/') else f for f in d['files']]; \
	  json.dump(d, open(sys.argv[1] + '/txeq.json', 'w'), indent=1)" $(RELEASE_1_4)
	@for check in "packets:expected 54582002, got 54582001" "ro_write +seed=5:expected 00000200, got 00000000"; do \
	  run=$${check%%:*}; name=$${run%% *}; log=$(RELEASE_1_4)/$$name.log; \
	  want="message 1 word 1: $${check#*:}"; \
	  if BENCH_DESIGN=$(RELEASE_1_4)/txeq.json BENCH_BUILD=$(RELEASE_1_4)/bench \
	    sh tests/run_bench.sh +test=$$run > $$log 2>&1; then \
	    echo "FAIL the $$name run passed on release 1.4's RTL"; exit 1; fi; \
	  first=$$(grep -m 1 '^ERROR' $$log); \
	  case "$$first" in *"$$want") echo "$$name: $$first" ;; \
	    *) tail -n 5 $$log; echo "FAIL $$name did not fail at its first check ($$want)"; exit 1 ;; esac; \
	done
	@echo "tests-on-release-1.4: packets and ro_write fail on release 1.4's RTL at their first check"

# Constraints and taps of each level before routing
ci-early: $(LANE)/place.def $(ROW_SYNTH)
	$(SIGNOFF) run signoff/txeq_lane.toml --early $(LANE)/place.def --out $(CI_OUT)/txeq_lane-early
	$(SIGNOFF) run signoff/txeq_ro_write.toml --early $(ROW_SYNTH) --out $(CI_OUT)/txeq-early
