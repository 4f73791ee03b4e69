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

# MEMORY CLOCK LEAD
# Each memory's clock pin moves up its branch to the input of the first
# buffer that leads the memory's read capture registers by memory_clock_lead
# at slow and can take one more load under the fanout limit, so that the read
# path gains that much. The 150 MHz grade does this on the global routes,
# where the tree's detours round the spine ends show.
if {$flow_grade == 150} {
    write_clock_report $report_dir/groute_clocks_before.rpt
    global_route -start_incremental
    foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_full_name $memory]
        set captures [lsort -unique [lmap end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {register_of $end}]]
        set capture_mean [mean_arrival $captures clk_core slow]
        set pin [get_pins $name/A_CLK]
        set levels 0
        set target ""
        while {$levels < 4} {
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
            if {![string match clkbuf_* [get_full_name $driver]]} break
            set pin [get_pins -of_objects $driver -filter "direction == input"]
            incr levels
            set lead [expr {$capture_mean - [clock_arrival $pin clk_core slow]}]
            set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
            if {$lead > $memory_clock_lead_limit} break
            if {$lead >= $memory_clock_lead && $loads < $cts_cluster_size} {
                set target $pin
                break
            }
        }
        if {$target eq ""} {
            puts "Memory clock lead: $name kept on its leaf, no buffer within [format %.2f $memory_clock_lead_limit] ns has room"
            continue
        }
        set iterm [$block findITerm $name/A_CLK]
        $iterm disconnect
        $iterm connect [$block findNet [get_full_name [get_nets -of_objects $target]]]
        puts [format "Memory clock lead: %s up %d levels, %.3f ns ahead of %d capture registers" \
            $name $levels $lead [llength $captures]]
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    write_clock_report $report_dir/groute_clocks.rpt
    write_timing_reports $report_dir groute_clocks
}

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
