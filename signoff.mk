# Whole sign-off: every level rebuilt from the checkout to GDS, then the
# sign-off command with its release bars and the project's own checks

SIGNOFF_OUT := build/signoff

.PHONY: signoff layout-all signoff-txeq_lane signoff-txeq own-checks flat-after-signoff checkout-state

# The commit and any uncommitted change that a build saw, since a layout
# made from an edited work tree can't be made again from its commit
checkout-state:
	@mkdir -p build
	@{ git rev-parse HEAD; git status --porcelain --untracked-files=no; } > build/checkout.txt
	@echo "checkout: $$(head -n 1 build/checkout.txt), $$(($$(wc -l < build/checkout.txt) - 1)) files changed"

layout-all: finish-txeq_lane gds-txeq

signoff-txeq_lane: finish-txeq_lane
	$(SIGNOFF) run signoff/txeq_lane.toml --release --out $(SIGNOFF_OUT)/txeq_lane

# The top's levels check reads the lane's whole run, so the lane goes first.
signoff-txeq: gds-txeq signoff-txeq_lane
	$(SIGNOFF) run signoff/txeq.toml --release --out $(SIGNOFF_OUT)/txeq

own-checks: layout-all
	$(MAKE) check-lane-layout check-eco-txeq_lane check-backend-txeq clock-insertion-txeq check-floorplan xprop scansim-txeq_lane scansim-txeq

# Flat timing and the path classes read both levels' netlists and
# parasitics from the sign-off runs.
flat-after-signoff: signoff-txeq
	$(MAKE) flat-timing path-classes

signoff: checkout-state signoff-txeq own-checks flat-after-signoff
