# DUNSMUIR-TXEQ build

-include tools/tools.mk
include tools/layout.mk
include flow/flow.mk
include flow/spares.mk
include tools/sim.mk
include tests/mutants/mutants.mk
include eco/ro_write/eco.mk
include tests/generated.mk
include ci.mk
include signoff.mk
