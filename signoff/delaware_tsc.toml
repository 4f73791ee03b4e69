include = ["signoff/delaware_tsc.limits.toml", "signoff/delaware_tsc.block.toml"]
design = "design.json"
related_clocks = [["clk_core", "clk_cfg"]]

# A build folder other than build/ is given with -D build=FOLDER
[vars]
build = "build"

# Release 1.2 is a metal-only change of release 1.1: the design and its
# synthesis are those of the changed RTL, the layout is release 1.1's with
# spares connected.
[files]
synth = "$build/eco/synth/delaware_tsc.v"
def = "$build/final/delaware_tsc.def"
gds = "$build/final/delaware_tsc.gds"

[frozen]
start = "$build/base/delaware_tsc.def"
keep = ["base_layers", "clock_tree", "pins", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 changes release 1.1 on metal and via layers alone, with spare cells, and leaves the supply grid on the top metals as it is"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
