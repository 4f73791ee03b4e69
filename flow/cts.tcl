source flow/open_corners.tcl
source flow/closure_procs.tcl
set core [$block getCoreArea]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

proc port_centre {name} {
    set box [[$::block findBTerm $name] getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK MUXES AT THEIR PINS
# Each functional tree starts at its own port, so its mux is moved there. The
# detailed placer takes it to the nearest free site outside the halos.
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
lassign [port_centre clk_core] x y
place_inst -name u_core_clock_mux.u_mux -location [list [expr {$core_llx + 2.0}] $y]
lassign [port_centre clk_cfg] x y
place_inst -name u_cfg_clock_mux.u_mux -location [list $x [expr {$core_ury - 2 * $row_height}]]

# SCAN CLOCK SPLIT
# clk_scan is split once beside its south pin into one branch for each mux.
# The cells are kept out of the tree builder's hands, and the branches are
# matched below once both trees stand. Where scan_clock_direct is set the
# port drives the two branch buffers itself, which saves a stage of insertion.
lassign [port_centre clk_scan] x y
set split_location [list $x [expr {[ord::dbu_to_microns [$core yMin]] + $scan_split_offset}]]
if {$scan_clock_direct} {
    set scan_feed_cells {clk_scan_core_branch* clk_scan_cfg_branch*}
} else {
    insert_buffer -net clk_scan -buffer_cell $clock_buffer -location $split_location \
        -buffer_name clk_scan_split -net_name clk_scan_trunk
    set scan_feed_cells {clk_scan_split* clk_scan_core_branch* clk_scan_cfg_branch*}
}
foreach branch {core cfg} {
    insert_buffer -load_pins [get_pins u_${branch}_clock_mux.u_mux/A1] -buffer_cell $clock_buffer \
        -location $split_location -buffer_name clk_scan_${branch}_branch -net_name clk_scan_${branch}_branch
}
set scan_feed [get_cells $scan_feed_cells]
if {[llength $scan_feed] != [llength $scan_feed_cells]} {
    error "expected [llength $scan_feed_cells] cells on the clk_scan feed, found [llength $scan_feed]"
}
set_dont_touch $scan_feed

# The net from the port and the short trunk from the split to the branch
# buffers are left out of the tree. Given them, the builder hangs a slow
# two-level tree on one branch and leaves the other to be padded.
if {$scan_clock_direct} {
    set_cts_config -skip_nets [list [get_full_name [get_nets -of_objects [get_pins clk_scan_core_branch*/A]]]]
} else {
    set_cts_config -skip_nets [list clk_scan [get_full_name [get_nets clk_scan_trunk*]]]
}
detailed_placement
estimate_parasitics -placement

# CLOCK TREES
# With the gated groups of release 1.4, the builder made 507 of its 1,532
# cells inverters (run power-3), and inverters come in pairs where a buffer
# does, so the 150 MHz grade builds its trees of buffers alone.
#
# Left to choose, the builder drives most clusters of ungated registers with
# an sg13g2_buf_2, whose drive holds a cluster to about five registers. On
# the compact outline such weak leaves left clk_scan's insertion over 2.7 ns,
# and leaves of sg13g2_buf_8 cost 4 mW of clock power, so its clusters are
# driven by the cell between.
if {$compact_flow} {
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_cluster_buffer \
        -max_skew $cts_max_skew -no_inverters
} elseif {$flow_grade == 150} {
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_inverters
} else {
    clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
}
set ::clock_tree_built 1

# SMALL CLOCK NETS
# A gate or mux that drives a few registers directly is left without a tree,
# which sign-off counts as a clock with none. Such a net gets one buffer.
set clock_sources [get_cells -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
foreach source $clock_sources {
    set output [get_pins -of_objects $source -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq "" || ![sta::is_clock $output]} continue
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set registers [get_pins -quiet $loads -filter "is_register_clock"]
    if {[llength $registers] && [llength $registers] == [llength $loads] && [llength $loads] <= $small_clock_sinks} {
        insert_buffer -net $net -buffer_cell sg13g2_buf_2 -buffer_name clock_small_tree -net_name clock_small_tree
        puts "Small clock net [get_full_name $net]: [llength $loads] registers get a buffer"
    }
}
detailed_placement
estimate_parasitics -placement

# CLOCK BALANCE
# Buffers go in front of the given loads while they bring the measured
# difference (late side minus early side, at the slow corner) closer to zero.
proc delay_loads {loads measure name} {
    global block clock_balance_tolerance
    set cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
    set first_load [[lindex $loads 0] instance]
    set location [lmap value [lrange [[$block findInst [get_full_name $first_load]] getLocation] 0 1] {ord::dbu_to_microns $value}]
    set added {}
    for {set round 0} {$round < 12} {incr round} {
        set difference [eval $measure]
        if {$difference <= $clock_balance_tolerance} break
        set placed 0
        foreach cell $cells {
            set buffer [insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
                -buffer_name $name -net_name $name]
            estimate_parasitics -placement
            if {abs([eval $measure]) < $difference - 0.005} {
                lappend added $buffer
                set placed 1
                break
            }
            remove_buffers [list [get_full_name $buffer]]
            estimate_parasitics -placement
        }
        if {!$placed} break
    }
    if {[llength $added]} {
        set_dont_touch $added
    }
    puts "$name: [llength $added] buffers, [format %.3f [eval $measure]] ns left"
}

# CONFIGURATION TREE DELAY
# clk_cfg arrives with clk_core at the pins, so the cfg tree is delayed until
# the bridge's registers of both clocks see the same mean latency. The delay
# stands after the cfg mux, except where scan_clock_direct is set, where it
# stands in front of the mux on the clk_cfg side, so that clk_scan does not
# pass it.
set bridge_core [get_pins [all_registers -clock clk_core -clock_pins] -filter "full_name =~ u_bridge.*"]
set bridge_cfg [get_pins [all_registers -clock clk_cfg -clock_pins] -filter "full_name =~ u_bridge.*"]
if {$scan_clock_direct} {
    set cfg_root [get_pins u_cfg_clock_mux.u_mux/A0]
} else {
    set cfg_root [get_pins -of_objects [get_nets -of_objects [get_pins u_cfg_clock_mux.u_mux/X]] -filter "direction == input"]
}
delay_loads $cfg_root {expr {[mean_arrival $::bridge_core clk_core slow] - [mean_arrival $::bridge_cfg clk_cfg slow]}} clk_cfg_delay

# SCAN BRANCH MATCHING
# The earlier clk_scan branch is delayed in front of its mux. Where the cfg
# tree's delay stands after its mux, both trees are matched, and the branches
# are matched at the mux pins. Where scan_clock_direct is set clk_scan passes
# the cfg tree without that delay, so the branches are matched at the
# bridge's registers of both domains, as the functional clocks are.
set core_pin [get_pins u_core_clock_mux.u_mux/A1]
set cfg_pin [get_pins u_cfg_clock_mux.u_mux/A1]
if {$scan_clock_direct} {
    set core_early {expr {[mean_arrival $::bridge_cfg clk_scan slow] - [mean_arrival $::bridge_core clk_scan slow]}}
    set cfg_early {expr {[mean_arrival $::bridge_core clk_scan slow] - [mean_arrival $::bridge_cfg clk_scan slow]}}
} else {
    set core_early {expr {[clock_arrival $::cfg_pin clk_scan slow] - [clock_arrival $::core_pin clk_scan slow]}}
    set cfg_early {expr {[clock_arrival $::core_pin clk_scan slow] - [clock_arrival $::cfg_pin clk_scan slow]}}
}
if {[eval $core_early] > 0} {
    delay_loads [list $core_pin] $core_early clk_scan_core_delay
} else {
    delay_loads [list $cfg_pin] $cfg_early clk_scan_cfg_delay
}
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean arrival of the built tree.
read_sdc $flow_sdc

# CLOCK REPORTS
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
write_clock_report $report_dir/cts_clocks.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_worst_slack -max > $report_dir/cts_summary.rpt
report_worst_slack -min >> $report_dir/cts_summary.rpt
report_tns >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt

global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
