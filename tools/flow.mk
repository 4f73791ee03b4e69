# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version | head -n 1; $(LAYOUT) -version; $(EQUIVALENCE) --version)

# KIT FILES
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
# The statistics-memory derivative adds the 1024 x 64 memory; the other
# grades read the two memories they use, as they always have.
MACRO_MASTERS := $(if $(filter stat1k,$(GRADE)),RM_IHPSG13_1P_1024x64_c2_bm_bist) \
    RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS_SLOW := $(foreach master,$(MACRO_MASTERS),$(MACRO_VIEWS)/$(master)_slow_1p08V_125C.lib)

# SYNTHESIS
# Thread counts are pinned so that every run repeats exactly.
SYNTH_THREADS := 8
SYNTH_EFFORT := medium
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
SYNTH_ENV := STDCELL_LIB_SLOW='$(STDCELL_LIB_SLOW)' MACRO_LIBS_SLOW='$(MACRO_LIBS_SLOW)' \
    TECH_LEF='$(PLATFORM_DIR)/lef/sg13g2_tech.lef' STDCELL_LEF='$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef' \
    MACRO_LEFS='$(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)' \
    SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
    DESIGN_TOP=$(DESIGN_TOP) SIGNOFF_SDC_DIR=/opt/signoff SYNTH_SDC=constraints/func.sdc
SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,OUTPUT_FOLDER,RTL_FILES,LOG)
synthesize = env $(SYNTH_ENV) $(SYNTHESIS) $(SYNTH_SCRIPT) $(1) $(2) 2>&1 | tee $(3)

# LAYOUT
LAYOUT_THREADS := 8

# $(call layout,SCRIPT,LOG): the stage's files come from the environment.
layout = MACRO_VIEW_DIR=$(MACRO_VIEWS) $(LAYOUT) -threads $(LAYOUT_THREADS) -exit $(1) 2>&1 | tee $(2)

# EQUIVALENCE
# The reference drops the scan outputs, and the job holds scan_en and
# scan_mode at 0, so the functional behaviour is compared.
EQUIV_SCRIPT := tools/eqcheck_job.tcl
EQUIV_WALL := 3600

# $(call equivalence,WORK_FOLDER,NETLIST,HINTS,RTL_FILES,LOG)
equivalence = tclsh $(EQUIV_SCRIPT) $(1) $(2) $(3) $(DESIGN_TOP) $(STDCELL_LIB_SLOW) '$(MACRO_LIBS_SLOW)' $(EQUIV_WALL) $(4) 2>&1 | tee $(5)

# GDS
# KLayout's Python streams the final DEF with the layouts of the kit's cells
# and memories.
PYTHON_EXE ?= /opt/eda/bin/python3
PDK_ROOT ?= /opt/pdk
SRAM_GDS_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
GDS_ENV := TECHNOLOGY=$(PLATFORM_DIR)/sg13g2.lyt LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map TOP=$(DESIGN_TOP) \
    LEFS='$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)' \
    CELL_GDS='$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach master,$(MACRO_MASTERS),$(SRAM_GDS_DIR)/$(master).gds)'

# $(call stream_gds,DEF,GDS,LOG)
stream_gds = env $(GDS_ENV) DEF=$(1) GDS=$(2) $(PYTHON_EXE) flow/merge_gds.py 2>&1 | tee $(3)

FLOW_TOOL_INPUTS := tools/flow.mk $(SYNTH_SCRIPT) $(EQUIV_SCRIPT)

# TOOLS PRESENT
# CI fails at once when a tool of the flow is missing from the machine.
REQUIRED_TOOLS := $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) poppy verilator openroad klayout signoff
.PHONY: tools-present
tools-present:
	@for tool in $(REQUIRED_TOOLS); do \
	    command -v $$tool >/dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
