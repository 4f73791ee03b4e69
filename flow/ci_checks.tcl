source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS THAT MATCH NOTHING
# Object queries of the constraints are checked pattern by pattern while they
# are read, and a pattern that finds nothing is a failure.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::${query}_unchecked
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::QUERY_unchecked {*}$args]
        if {"-quiet" in $args} {
            return $found
        }
        if {[llength $args] == 1} {
            foreach pattern [lindex $args 0] {
                if {![llength [::QUERY_unchecked -quiet $pattern]]} {
                    lappend ::empty_queries "QUERY $pattern"
                }
            }
        } elseif {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(MODE_SDC)
foreach query [lsort -unique $empty_queries] {
    lappend failures "constraint matches nothing: $query"
}

# UNCONSTRAINED ENDPOINTS
# An endpoint that only a reset bound times has no hold check on purpose, so
# it counts as constrained when a late path to it is timed.
with_output_to_variable setup_text { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
set section ""
foreach line [split $setup_text "\n"] {
    if {[string trim $line] eq ""} continue
    if {![string match " *" $line]} {
        set section [string trim $line]
        if {![string match "*unconstrained endpoints*" $section]} {
            lappend failures "check_setup: $section"
        }
        continue
    }
    set pin [string trim $line]
    if {[string match "*unconstrained endpoints*" $section]} {
        with_output_to_variable path_text { report_checks -to $pin -path_delay max -format end }
        if {![regexp {MET|VIOLATED} $path_text]} {
            lappend failures "unconstrained endpoint $pin"
        }
    } else {
        lappend failures "check_setup: $section $pin"
    }
}

# MACRO LEGALITY
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend failures "macro $name has orientation [$inst getOrient], so its pins face neither north nor south"
    }
    foreach other $macros {
        if {$other eq $inst} break
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
# The stat1k outline has one statistics memory in place of four banks.
set macro_count [expr {$flow_outline eq "stat1k" ? 5 : 8}]
if {[llength $macros] != $macro_count} {
    lappend failures "found [llength $macros] macros, not $macro_count"
}

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}

# A memory's supply pin counts as joined when a Metal5 strap of its own net
# crosses one of its Metal4 shapes, because the cells are not yet legal here
# and the grid check then leaves instances out. Short Metal5 pieces are the
# landing pads of via stacks and do not count.
set strap_length [ord::microns_to_dbu 100]
set straps [dict create]
foreach net {VDD VSS} {
    dict set straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5" && [$shape getDX] >= $strap_length} {
                dict lappend straps $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ni {POWER GROUND} || $net eq "NULL"} continue
        set joined 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] ne "Metal4"} continue
            foreach strap [dict get $straps [$net getName]] {
                lassign $strap x0 y0 x1 y1
                if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
                    set joined 1
                    break
                }
            }
            if {$joined} break
        }
        if {!$joined} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] meets no strap of [$net getName]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid of $net: $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "CI checks on $::env(IN_DB) with $::env(MODE_SDC): [llength $failures] failures"
    exit 1
}
puts "CI checks on $::env(IN_DB) with $::env(MODE_SDC): pass"
