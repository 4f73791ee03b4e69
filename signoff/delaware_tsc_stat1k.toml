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

[[timing.macro_pin]]
name = ["u_stats.u_stat.u_macro/A_DOUT*"]
reason = "the 1024 x 64 memory's Liberty gives A_DOUT the same 6.4e-14 maximum capacitance in a library whose unit is 1 pF; the constraints hold these pins to 0.064 pF, the end of its delay tables"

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
