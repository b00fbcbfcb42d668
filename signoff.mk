# Whole sign-off: every level rebuilt from the checkout to GDS, then the
# sign-off command with its release bars and the project's own checks

SIGNOFF_OUT := build/signoff

.PHONY: signoff layout-all signoff-txeq_lane own-checks flat-after-signoff checkout-state
.PHONY: power-follower check-power check-power-cases

# The commit and any uncommitted change that a build saw, since a layout
# made from an edited work tree can't be made again from its commit
checkout-state:
	@mkdir -p build
	@{ git rev-parse HEAD; git status --porcelain --untracked-files=no; } > build/checkout.txt
	@echo "checkout: $$(head -n 1 build/checkout.txt), $$(($$(wc -l < build/checkout.txt) - 1)) files changed"

# Release 1.5 is release 1.4's lane and release 1.4's top with the change
# of eco/ro_write/eco.mk, which is the top that the chip takes. Release
# 1.4's top is built as the change's start and held to its final DEF.
layout-all: finish-txeq_lane gds-txeq layout-ro-write

signoff-txeq_lane: finish-txeq_lane
	$(SIGNOFF) run signoff/txeq_lane.toml --release --out $(SIGNOFF_OUT)/txeq_lane

# The top's levels check reads the lane's whole run, so the lane goes
# first (signoff-txeq_ro_write in eco/ro_write/eco.mk).
own-checks: layout-all
	$(MAKE) check-lane-layout check-eco-txeq_lane check-floorplan check-spares scansim-txeq_lane \
	  own-checks-ro-write
	$(MAKE) xprop XPROP_TOP_NETLIST=$(ROW_SYNTH)

# Flat timing and the path classes read both levels' netlists and
# parasitics from the sign-off runs.
flat-after-signoff: signoff-txeq_ro_write
	$(MAKE) flat-timing path-classes

# The metal-only trial with a spare, after the lane's sign-off
spare-trial: signoff-txeq_lane

signoff: checkout-state signoff-txeq_ro_write own-checks flat-after-signoff check-power spare-trial

# Power of both kinds of copy
# Sign-off's own power check gives the adapting copy's figure on the
# workload and, in a run of its own, a follower's on the follower run. The
# adapting copy may not exceed release 1.1's figure, and a follower must
# save at least 15% on release 1.1's figure for the same run (both from
# run power-1). The groups come from each run's instance table.
POWER_OUT := build/power
ADAPTING_MAX_MW := 159.94
FOLLOWER_BASELINE_MW := 157.92
FOLLOWER_SAVING_PCT := 15
power_check = python3 scripts/check_power.py --adapting $(SIGNOFF_OUT)/txeq_ro_write --follower $(1) \
  --adapting-max $(ADAPTING_MAX_MW) --follower-baseline $(2) --follower-saving $(FOLLOWER_SAVING_PCT)
power_groups = python3 scripts/power_groups.py $(1) --lane-report $(SIGNOFF_OUT)/txeq_lane/report.json \
  --limits signoff/txeq.limits.toml

power-follower: signoff-txeq_ro_write
	$(SIGNOFF) run signoff/txeq_ro_write.toml --only power -D power_workload=+test=follower --out $(POWER_OUT)/follower

check-power: power-follower check-power-cases
	$(call power_groups,$(SIGNOFF_OUT)/txeq_ro_write) --title "adapting copy (workload)" --tsv $(POWER_OUT)/adapting.tsv \
	  > $(POWER_OUT)/adapting.txt
	$(call power_groups,$(POWER_OUT)/follower) --title "follower" --tsv $(POWER_OUT)/follower.tsv \
	  > $(POWER_OUT)/follower.txt
	@$(call power_check,$(POWER_OUT)/follower,$(FOLLOWER_BASELINE_MW)) > $(POWER_OUT)/check.txt; \
	  status=$$?; cat $(POWER_OUT)/check.txt; exit $$status

# Both checks must fail on a bad input: a follower held to its own figure
# as baseline saves nothing, and an instance table without its largest
# row no longer sums to sign-off's figure.
check-power-cases: power-follower
	@mkdir -p $(POWER_OUT)/cases/short/power
	@follower=$$(python3 -c "import json; print(json.load(open('$(POWER_OUT)/follower/report.json'))['figures']['power_mw'])"); \
	if $(call power_check,$(POWER_OUT)/follower,$$follower) > $(POWER_OUT)/cases/no_saving.txt; then \
	  echo "FAIL check_power.py passed a follower that saves nothing"; exit 1; fi
	@cp $(POWER_OUT)/follower/report.json $(POWER_OUT)/cases/short/
	@ln -sfn $(abspath $(POWER_OUT)/follower/layout) $(POWER_OUT)/cases/short/layout
	@python3 -c "import sys; rows = open(sys.argv[1]).read().splitlines(); \
	  body = sorted(rows[1:], key=lambda row: -float(row.split('\t')[5])); \
	  open(sys.argv[2], 'w').write('\n'.join(rows[:1] + body[1:]) + '\n')" \
	  $(POWER_OUT)/follower/power/instances.tsv $(POWER_OUT)/cases/short/power/instances.tsv
	@if $(call power_groups,$(POWER_OUT)/cases/short) > $(POWER_OUT)/cases/short.txt 2>&1; then \
	  echo "FAIL power_groups.py summed a table without its largest row"; exit 1; fi
	@echo "check-power-cases: both checks fail on their bad inputs"
