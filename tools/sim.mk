# SIMULATOR
SIMULATOR := poppy
SIM_SEED ?= 1
SIM_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
SIM_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_FILES := $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_LOGS := $(BUILD)/sim

# KIT MODELS
# The cell models need their primitives first, and the memory models take
# their functional form.
PDK_ROOT ?= /opt/pdk
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
    $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach master,$(MACRO_MASTERS),$(KIT_SRAM)/$(master).v)

# $(call simulate_files,RUN,FILES,LOG): one testbench run in four states
simulate_files = $(SIMULATOR) sim -D FUNCTIONAL $(SIM_MODELS) $(2) --top $(SIM_TOP) --seed $(SIM_SEED) \
    +test=$(1) +period_ns=$(SIM_PERIOD_NS) > $(3) 2>&1; status=$$?; tail -n 1 $(3); \
    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "BENCH PASS" ]

# $(call simulate,RUN,LOG): a run of the bench in tb/ on the grade's RTL,
# release 1.2's at 133.3 MHz and rtl/ at 150 MHz
simulate = $(call simulate_files,$(1),$(SIM_FILES),$(2))

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))
sim: $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_FILES)
	@mkdir -p $(SIM_LOGS)
	@echo "sim $*"
	@$(call simulate,$*,$(SIM_LOGS)/$*.log)
