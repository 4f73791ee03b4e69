include = ["signoff/delaware_tsc.limits.toml", "signoff/delaware_tsc.block.toml"]
design = "design_150.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The grade's own build folder; another is given with -D build=FOLDER
[vars]
build = "build/grade-150"

# The 150 MHz grade, release 1.4, is built from rtl/ on the outline, die and
# pins of release 1.1
[files]
synth = "$build/synth/delaware_tsc.v"
def = "$build/final/delaware_tsc.def"
gds = "$build/final/delaware_tsc.gds"

[[goal]]
figure = "bench_msps"
min = 600

[[goal]]
figure = "period_ns"
max = 6.666

# Power on the workload at 6.666 ns, 10% under release 1.3's 66.7 mW
[[goal]]
figure = "power_mw"
max = 60.0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
