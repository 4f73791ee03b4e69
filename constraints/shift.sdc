source /opt/signoff/sdc.tcl

# CLOCKS
# In shift both trees are fed from clk_scan through their clock muxes, so the
# functional clocks are not created in this mode.
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.22 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Shift holds scan_mode and scan_en high, so only the chains and the paths to
# and from ports are timed, all against clk_scan.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS AGAINST THE SCAN CLOCK
set scan_edge [at_mean_arrival clk_scan]
set data_inputs [get_ports {adc_valid adc_data[*] s_axi_awaddr[*] s_axi_awprot[*]
    s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready temp_bin[*] scan_in[*]}]
set_input_delay {*}$scan_edge -max 20.0 $data_inputs
set_input_delay {*}$scan_edge -min 0.0 $data_inputs
set_output_delay {*}$scan_edge -max 20.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]

# MEMORY READ DATA
# The memories' Liberty states the A_DOUT load limit as 6.4e-14 in a library
# counted in pF, which no wire meets. These pins are held to 0.064 pF, the end
# of their delay tables, instead.
set_max_capacitance 0.064 [get_pins */A_DOUT[*]]

# RESETS
# The reset synchronizers are bypassed in this mode, so each reset port reaches
# the reset pins of its whole domain without a register. The bound keeps that
# fan-out within the scan budget, and hold is not checked because the tester
# holds the resets steady through shift.
set reset_ports [get_ports {rst_core_n rst_cfg_n}]
set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
