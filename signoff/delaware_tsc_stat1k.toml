include = ["signoff/delaware_tsc_stat1k.limits.toml", "signoff/delaware_tsc.block.toml"]
design = "design_stat1k.json"
related_clocks = [["clk_core", "clk_cfg"]]

# The derivative's own build folder; another is given with -D build=FOLDER
[vars]
build = "build/stat1k"

# The statistics-memory derivative, release 1.7, is the compact derivative
# with one 1024 x 64 statistics memory in place of four 256 x 64 banks, laid
# out on a 2,147.04 x 1,073.52 um outline
[files]
synth = "$build/synth/delaware_tsc.v"
def = "$build/final/delaware_tsc.def"
gds = "$build/final/delaware_tsc.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
