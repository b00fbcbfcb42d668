# Metal-only trial on the routed lane (make spare-trial): a spare inverter
# wired in, which changes the function, so only the layout checks run
include = "signoff/txeq_lane.limits.toml"
design = "designs/txeq_lane.json"

[files]
synth = "build/synth/txeq_lane/synth.v"
def = "build/pnr/txeq_lane-spare-trial/final.def"
gds = "build/pnr/txeq_lane-spare-trial/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/txeq_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txeq_lane.shift.sdc"]

[frozen]
start = "build/pnr/txeq_lane/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
reason = "a fix with spares changes metal and vias only, so every cell, fill included, stays where the released lane has it"
