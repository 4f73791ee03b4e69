include = ["signoff/delaware_tsc.limits.toml", "signoff/delaware_tsc.block.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# A build folder other than build/ is given with -D build=FOLDER
[vars]
build = "build"

# The 133.3 MHz product is built from its own RTL on the outline, die and
# pins of release 1.1
[files]
synth = "$build/synth/delaware_tsc.v"
def = "$build/final/delaware_tsc.def"
gds = "$build/final/delaware_tsc.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
