source flow/open_corners.tcl
source flow/closure_procs.tcl
set report_dir $::env(REPORT_DIR)
set scratch_dir $::env(SCRATCH_DIR)
file mkdir $report_dir $scratch_dir

# HOLD ON ROUTED PARASITICS
# Hold is repaired again with the routed parasitics of every corner and the
# stage's own constraints. With the flow constraints this restores the margin
# that routing took from paths into the memories. The flow constraints hold
# scan_in at 0 and time the data ports against clk_core alone, so a second
# pass with the shift constraints repairs port hold against clk_scan.
set stage $::env(STAGE)
read_routed_parasitics $scratch_dir/$stage
if {$compact_flow} {
    set memory_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
    set_clock_uncertainty -hold $memory_hold_uncertainty $memory_clock_pins
}
write_timing_reports $report_dir ${stage}_before

remove_fillers
global_route -start_incremental
# A net that global routing put under a capacitance or slew limit can come
# out over it once routed (one buffer's wire, 0.32 pF against 0.30, after the
# crossing repairs), so the routed nets are repaired for those limits first.
repair_design -cap_margin $eco_cap_margin
repair_hold_named -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# ROUTE AGAIN
filler_placement $filler_cells
check_placement
detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/${stage}_antennas.rpt
global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
