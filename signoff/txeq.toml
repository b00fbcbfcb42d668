include = "signoff/txeq.limits.toml"
design = "designs/txeq.json"

[files]
synth = "build/synth/txeq/synth.v"
def = "build/pnr/txeq/final.def"
gds = "build/pnr/txeq/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq.shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "txeq_lane"
lef = "build/pnr/txeq_lane/txeq_lane.lef"
gds = "build/pnr/txeq_lane/final.gds"
lib = { slow = "build/pnr/txeq_lane/txeq_lane_slow.lib", fast = "build/pnr/txeq_lane/txeq_lane_fast.lib", typical = "build/pnr/txeq_lane/txeq_lane_typical.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
