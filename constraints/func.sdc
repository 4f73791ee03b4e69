source /opt/signoff/sdc.tcl

# SPEED GRADE
# The environment's CORE_PERIOD_NS names the grade: 7.5 ns for the 133.3 MHz
# product (release 1.2), 6.666 ns for the 150 MHz grade. Each line stands
# alone, since synthesis reads this file a command at a time; without the
# variable every session stops at the first line, and any other value at the
# second.
set core_period $::env(CORE_PERIOD_NS)
if {$core_period ni {7.5 6.666}} { error "CORE_PERIOD_NS is $core_period, not a grade of the block (7.5 or 6.666)" }

# CLOCKS
# clk_cfg is clk_core's generator divided by two, with its rising edges on
# clk_core's.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period [expr {2 * $core_period}] -waveform [list 0.0 $core_period] [get_ports clk_cfg]

set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -setup 0.45 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_cfg}]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode runs with scan_mode and scan_en low, so the trees carry the
# functional clocks and every flop captures its D input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# WEST SAMPLE PORT
set core_edge [at_mean_arrival clk_core]
set adc_ports [get_ports {adc_valid adc_data[*]}]
set_input_delay {*}$core_edge -max 3.0 $adc_ports
set_input_delay {*}$core_edge -min 0.5 $adc_ports

# EAST SAMPLE PORT
set cor_ports [get_ports {cor_valid cor_data[*]}]
set_output_delay {*}$core_edge -max 3.4 $cor_ports
set_output_delay {*}$core_edge -min -0.3 $cor_ports

# NORTH CONFIGURATION PORT
set cfg_edge [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid
    s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready temp_bin[*]}]
set cfg_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
    s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$cfg_edge -max 7.5 $cfg_inputs
set_input_delay {*}$cfg_edge -min 1.0 $cfg_inputs
set_output_delay {*}$cfg_edge -max 7.5 $cfg_outputs
set_output_delay {*}$cfg_edge -min -1.0 $cfg_outputs

# SCAN PORTS
# scan_en holds every flop on its functional input in this mode, so the value
# on scan_in never reaches a register and is held for timing. scan_out is held
# at 0 by scan_mode and takes no delay.
set_case_analysis 0 [get_ports {scan_in[*]}]

# MEMORY READ DATA
# The memories' Liberty states the A_DOUT load limit as 6.4e-14 in a library
# counted in pF, which no wire meets. These pins are held to 0.064 pF, the end
# of their delay tables, instead.
set_max_capacitance 0.064 [get_pins */A_DOUT[*]]

# STATISTICS MEMORY READ
# The statistics-memory derivative's 1024 x 64 memory gives its read data
# 7.35 ns after the clock at slow, more than a period. Its read register loads
# only at the second edge after the read, and the memory takes no access at
# the edge between, so the path has two cycles for setup. Hold stays at the
# read's own edge, where the next access can come. The other grades have no
# such memory, and the lines do nothing there.
set stat_clock_pin [get_pins -quiet {u_stats.u_stat.u_macro/A_CLK}]
set stat_read_registers [get_cells -quiet {u_stats.read_data*}]
if {[llength $stat_clock_pin] && [llength $stat_read_registers]} { set_multicycle_path 2 -setup -from $stat_clock_pin -to $stat_read_registers }
if {[llength $stat_clock_pin] && [llength $stat_read_registers]} { set_multicycle_path 1 -hold -from $stat_clock_pin -to $stat_read_registers }

# RESETS
# Both resets are asserted asynchronously and released through the block's own
# synchronizers. The bound keeps assertion within one clk_core period of every
# register, and hold is not checked because the release is synchronized inside.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
