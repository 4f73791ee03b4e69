source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
source flow/libraries.tcl
read_verilog $::env(NETLIST)
link_design $design_top
read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use_cells

# AREA AFTER SCAN
# Every flop that scan insertion will swap is counted at its scan twin's size.
set block [ord::get_db_block]
set db [ord::get_db]
set stdcell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_swap [$master getName]] && ![regexp $scan_exclude [$inst getName]]} {
        set twin [$db findMaster [dict get $scan_swap [$master getName]]]
        set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    }
    set stdcell_area [expr {$stdcell_area + $area}]
}

# DIE
# The outline of the settings; the utilization that it gives is reported
# below.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]] \
    -site $site

set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set utilization [expr {100.0 * ($stdcell_area + $macro_area) / ($core_width * $core_height)}]
set summary [format "cells %.0f um2 after scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $stdcell_area $macro_area $core_width $core_height $die_width $die_height $utilization]
puts "Floorplan: $summary"

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch $track_pitch_x -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0


source flow/macros.tcl
source flow/pins.tcl

file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report $summary
puts $report $macro_summary
close $report

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
