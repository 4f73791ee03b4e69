[options]
mode ${mode}
depth ${steps}
multiclock on
timeout ${timeout}

[engines]
# The base case goes on past a failed check, so that a bad input shows every
# check that it breaks.
smtbmc --keep-going yices

[script]
# UNIT WITH ITS MEMORY WRAPPER AND CLOCK GATES
read_verilog -formal ${source}/rtl/tsc_stats_1k.v ${source}/rtl/tsc_sram_1024x64.v ${source}/rtl/tsc_clock_gate.v
read_verilog -formal ${models}/sg13g2_slgcp_1.v

# The kit's functional branch skips the timing checks, which the reader
# cannot parse. Only the ports are kept.
read_verilog -lib -DFUNCTIONAL ${macro}

# MACRO PINS AND READ REGISTER AS PORTS
hierarchy -top tsc_stats
proc
flatten
expose -evert t:RM_IHPSG13_1P_1024x64_c2_bm_bist
expose w:read_clock w:read_data

# CHECKS AROUND THE UNIT
read_verilog -formal ${source}/rtl/tsc_reset_sync.v ${models}/sg13g2_mux2_1.v
read_verilog -formal -sv stat_write_check.sv stat_read_check.sv
prep -top stat_read_check
flatten

# Out-of-range bits of indexed part selects become free values, not x.
techmap t:$$shiftx
setundef -anyseq

[files]
${here}/stat_read_check.sv
${here}/stat_write_check.sv
