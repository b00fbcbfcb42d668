include = "signoff/txeq_lane.limits.toml"
design = "designs/txeq_lane.json"

[files]
synth = "build/synth/txeq_lane/synth.v"
def = "build/pnr/txeq_lane/final.def"
gds = "build/pnr/txeq_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
