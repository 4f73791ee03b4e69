include = ["signoff/delaware_tsc_compact.limits.toml", "signoff/delaware_tsc.block.toml"]
design = "design_150.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The derivative's own build folder; another is given with -D build=FOLDER
[vars]
build = "build/compact"

# The compact derivative, release 1.6, is the 150 MHz grade (rtl/, release
# 1.4's RTL) laid out again on a 2,230.08 x 1,115.10 um outline
[files]
synth = "$build/synth/delaware_tsc.v"
def = "$build/final/delaware_tsc.def"
gds = "$build/final/delaware_tsc.gds"

[[goal]]
figure = "period_ns"
max = 6.666

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
