source flow/open_corners.tcl
source flow/closure_procs.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# GLOBAL ROUTE
# Congestion is judged here. An overflow that the global router cannot clear
# stops the stage, because detailed routing of a congested die runs long and
# does not close.
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_reports $report_dir groute

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold_named -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_reports $report_dir groute_repair

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$setup_slack < $route_setup_floor} {
    error [format "setup slack %.3f ns on global routes is below %.3f ns, so detailed routing is not started" \
        $setup_slack $route_setup_floor]
}

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# FILL
# Plain fill cells only, placed ahead of the detailed route, because the
# kit's decap cells break rule M1.b beside routed wires.
filler_placement $filler_cells
check_placement

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/route_antennas.rpt

global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
