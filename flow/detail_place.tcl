source flow/open_stage.tcl
source flow/spares.tcl

# LEGALIZE
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Hold waits for the clock tree, so only a setup miss is repaired here. The
# repair takes out buffers, and in the first power run it took out the port
# buffer of adc_valid, which sign-off requires. At 150 MHz the port buffers
# are held through it.
if {[sta::worst_slack -max] < 0} {
    if {$flow_grade == 150} {
        set port_buffers [get_cells -of_objects [get_nets -of_objects [get_ports *]] -filter "ref_name =~ sg13g2_buf_*"]
        set_dont_touch $port_buffers
    }
    repair_timing -setup
    if {$flow_grade == 150} {
        unset_dont_touch $port_buffers
    }
    detailed_placement
}
improve_placement
check_placement

# TIMING AT THE SLOW CORNER
# Clocks are still ideal here, while the scan flops, clock gates, derates and
# uncertainty of the flow constraints all count.
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
report_tns > $report_dir/place_summary.rpt
report_wns >> $report_dir/place_summary.rpt
report_worst_slack -max >> $report_dir/place_summary.rpt
report_worst_slack -min >> $report_dir/place_summary.rpt
report_design_area >> $report_dir/place_summary.rpt
report_checks -path_delay max -group_path_count $report_path_count -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $report_dir/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

# MACRO PATHS
set macro_cells [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
report_checks -path_delay max -through $macro_outputs -group_path_count 3 > $report_dir/place_macro_paths.rpt
report_checks -path_delay min -through $macro_inputs -group_path_count 3 >> $report_dir/place_macro_paths.rpt

global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
