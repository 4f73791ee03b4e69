# RELEASE 1.2 COPY
read_verilog -formal ${old}/rtl/${unit}.v
rename ${unit} rel12_${unit}

# RELEASE 1.4 COPY
read_verilog -formal ${new}/rtl/${unit}.v
rename ${unit} rel14_${unit}

# COMMON MODULES AND CELL MODELS
read_verilog -formal ${new}/rtl/tsc_clock_gate.v ${new}/rtl/tsc_mult.v ${new}/rtl/tsc_reset_sync.v
read_verilog -formal ${models}/sg13g2_slgcp_1.v ${models}/sg13g2_mux2_1.v

# MACRO WRAPPERS AS BLACK BOXES
read_verilog -lib ${new}/rtl/tsc_sram_256x64.v ${new}/rtl/tsc_sram_256x48.v

hierarchy
proc
