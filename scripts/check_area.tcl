source flow/settings.tcl
source flow/closure_settings.tcl
set hold_limit_pct $::env(HOLD_SHARE_LIMIT_PCT)
set aspect_tolerance $::env(ASPECT_TOLERANCE)
set failures {}

# Hold buffers are found by the name that the hold repair gives them.
if {[info exists ::env(HOLD_CELL_PATTERN)] && $::env(HOLD_CELL_PATTERN) ne ""} {
    set hold_pattern $::env(HOLD_CELL_PATTERN)
} else {
    set hold_pattern "^$hold_buffer_prefix"
}

# LAYOUT
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

proc microns {value} {
    ord::dbu_to_microns $value
}

# STARTING UTILIZATION
set floorplan_report $::env(FLOORPLAN_REPORT)
set handle [open $floorplan_report]
set start_text [read $handle]
close $handle
if {![regexp {utilization ([0-9.]+)%} $start_text -> start_utilization]} {
    lappend failures "no utilization in $floorplan_report"
    set start_utilization nan
}

# CELL AREAS
# Fillers and decaps (class CORE SPACER) fill space and count as neither cells
# nor hold repair.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set spacer_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        incr spacer_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $hold_pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area <= 0} {
    lappend failures "no standard cells in $::env(DEF)"
    set cell_area nan
}

# FIGURES
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set final_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set aspect [expr {$die_width / $die_height}]

puts [format "Layout %s" $::env(DEF)]
puts [format "Hold buffers (%s): %d cells, %.1f um2 of %.1f um2 standard cells, %.2f%% (limit %.2f%%)" \
    $hold_pattern $hold_count $hold_area $cell_area $hold_share $hold_limit_pct]
puts [format "Utilization: %.1f%% at the floorplan, %.1f%% now (cells and macros over a core of %.1f um2, %d spacers left out)" \
    $start_utilization $final_utilization $core_area $spacer_count]
puts [format "Outline: die %.2f x %.2f um, aspect %.4f, long side west to east: %s" \
    $die_width $die_height $aspect [expr {$die_width > $die_height ? "yes" : "no"}]]

# LIMITS
# The repair finds hold misses on every run of this block, so a layout with no
# matching cell means that the names have changed, not that no repair ran.
if {$hold_count == 0} {
    lappend failures "no cell matches $hold_pattern, so the hold repair's cells cannot be counted"
}
if {!($hold_share < $hold_limit_pct)} {
    lappend failures [format "hold buffers take %.2f%% of the standard-cell area, limit %.2f%%" $hold_share $hold_limit_pct]
}
if {abs($aspect - 2.0) > 2.0 * $aspect_tolerance} {
    lappend failures [format "die aspect %.4f is not 2:1 within %.1f%%" $aspect [expr {100 * $aspect_tolerance}]]
}
if {$die_width <= $die_height} {
    lappend failures "long side of the die does not run west to east"
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "Area check on $::env(DEF): [llength $failures] failures"
    exit 1
}
puts "Area check on $::env(DEF): pass"
