# Mutants of the top drawn from the register block, which release 1.5
# changes, and the top module itself, which sign-off cannot leave out, for
# --only lock,design,bench,mutants
include = "signoff/txeq.limits.toml"
design = "designs/txeq.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Every other module that the top elaborates
[[mutants.keep]]
module = "txeq_pkt_dec"
reason = "unchanged since release 1.3; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_status"
reason = "unchanged since release 1.3; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_lane"
reason = "hardened partition, whose mutants its own sign-off run (signoff/txeq_lane.toml) draws"

[[mutants.keep]]
module = "txeq_adapt"
reason = "unchanged since release 1.2; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_clk_mux"
reason = "unchanged since release 1.2; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_rst_sync"
reason = "unchanged since release 1.2; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_smp_rx"
reason = "unchanged since release 1.2; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_wt_ram"
reason = "unchanged since release 1.2; signoff/txeq_ro_write.toml draws its mutants there"

[[mutants.keep]]
module = "txeq_wt_writer"
reason = "unchanged since release 1.2; signoff/txeq_ro_write.toml draws its mutants there"
