source constraints/func.sdc

# CROSSING ALLOWANCE
# The chip may deliver the clk_cfg pin up to 0.15 ns early or late against
# clk_core, and its timing never sees the paths between the two clocks inside
# the block. Once the clock tree stands, the flow repairs those paths for that
# skew on top of the specification's uncertainty: hold gets 0.05 + 0.15 ns,
# setup 0.15 ns more than the capture clock's own. The flow's hold margins
# (0.1 ns at repair, 0.05 ns on routed parasitics) stay on top and cover the
# difference between the flow's extraction and sign-off's on the worst
# crossing hold of the release-1.0 layout: 0.014 ns at fast, 0.018 ns at slow.
# Placement and the tree are built without these figures, since hold is first
# repaired after the tree. The sign-off constraints keep the specification's
# figures.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_clock_uncertainty -hold 0.20 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
    set_clock_uncertainty -hold 0.20 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
    set_clock_uncertainty -setup 0.37 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
    set_clock_uncertainty -setup 0.60 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
}

# SCAN CONTROLS
# Layout leaves scan_mode and scan_en free, so the shift paths along the chains
# are timed and get hold repair beside the functional paths. The sign-off modes
# hold both by case analysis.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# SCAN CLOCK
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 0.22 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# clk_scan and the functional clocks pass the same two clock muxes and never
# run together, so no path between them is timed.
set_clock_groups -physically_exclusive -group [get_clocks clk_scan] -group [get_clocks {clk_core clk_cfg}]

# SCAN PORTS
# scan_in is free here, unlike in func.sdc, so that its shift paths get hold
# repair.
unset_case_analysis [get_ports {scan_in[*]}]
set scan_edge [at_mean_arrival clk_scan]
# scan_mode is set before a test and held through it, so it gets no delay and
# its paths are left to the electrical repairs.
set_input_delay {*}$scan_edge -max 20.0 [get_ports scan_en]
set_input_delay {*}$scan_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$scan_edge -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS IN SHIFT
# Shift times every data port against clk_scan as well, so these delays are
# added beside the functional ones for hold repair to see both.
set shift_inputs [get_ports {adc_valid adc_data[*] s_axi_awaddr[*] s_axi_awprot[*]
    s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready temp_bin[*]}]
set shift_outputs [get_ports {cor_valid cor_data[*] s_axi_awready s_axi_wready s_axi_bresp[*]
    s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$scan_edge -max 20.0 -add_delay $shift_inputs
set_input_delay {*}$scan_edge -min 0.0 -add_delay $shift_inputs
set_output_delay {*}$scan_edge -max 20.0 -add_delay $shift_outputs
set_output_delay {*}$scan_edge -min 0.0 -add_delay $shift_outputs
