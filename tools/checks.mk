# SIMULATOR
SIMULATOR := poppy
SIMULATOR_SEED := 1

# $(call simulate_netlist,NETLIST,TESTBENCH,TOP,PLUSARGS,LOG)
# Specify blocks are off, so the netlist runs on zero-delay cell models.
simulate_netlist = $(SIMULATOR) sim -nospecify -DFUNCTIONAL $(GATE_MODELS) $(1) $(2) \
    --top $(3) --seed $(SIMULATOR_SEED) $(4) 2>&1 | tee $(5)

# $(call simulate_rtl,RTL_FILES,TESTBENCH,TOP,LOG)
# The kit's models are read as libraries, so only the cells that the RTL
# instantiates are elaborated.
simulate_rtl = $(SIMULATOR) sim -DFUNCTIONAL $(addprefix -v ,$(GATE_MODELS)) $(1) $(2) \
    --top $(3) --seed $(SIMULATOR_SEED) 2>&1 | tee $(4)

CHECK_TOOL_INPUTS := tools/checks.mk tools/extraction.tcl tools/flow.mk

# LAYOUT CHECKS
# $(call check_layout,SCRIPT,LOG): the check's files come from the environment.
check_layout = PARASITICS_HOOK=tools/extraction.tcl $(call layout,$(1),$(2))
