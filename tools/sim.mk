# SIMULATOR
SIMULATOR := poppy
SIM_SEED ?= 1
SIM_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SIM_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace("+test=", "") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
SIM_FILES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
SIM_LOGS := $(BUILD)/sim

# KIT MODELS
# The cell models need their primitives first, and the memory models take
# their functional form.
PDK_ROOT ?= /opt/pdk
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
    $(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist.v

# $(call simulate,RUN,LOG): one testbench run in four states
simulate = $(SIMULATOR) sim -D FUNCTIONAL $(SIM_MODELS) $(SIM_FILES) --top $(SIM_TOP) --seed $(SIM_SEED) \
    +test=$(1) +period_ns=$(SIM_PERIOD_NS) > $(2) 2>&1; status=$$?; tail -n 1 $(2); \
    [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ]

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))
sim: $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(SIM_LOGS)
	@echo "sim $*"
	@$(call simulate,$*,$(SIM_LOGS)/$*.log)
