source flow/settings.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set insertion_limit $::env(INSERTION_LIMIT_NS)
set skew_limit $::env(SKEW_LIMIT_NS)
set crossing_limit $::env(CROSSING_SKEW_LIMIT_NS)
set report_path $::env(REPORT)
set failures {}

# LIBRARIES OF THE CORNER
# The kit has no fast cell library at -55 C, so the fast corner pairs the
# cells at -40 C with the memories at -55 C.
set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set macro_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach master $macro_masters {
    read_liberty $macro_view_dir/${master}_[dict get $macro_views $corner].lib
}

# LAYOUT AND CONSTRAINTS
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    read_lef $tech_lef
    read_lef $stdcell_lef
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_def $::env(DEF)
    set layout $::env(DEF)
} else {
    read_db $::env(IN_DB)
    set layout $::env(IN_DB)
}
read_sdc constraints/$mode.sdc
source $rc_script
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF $::env(SPEF)"
} else {
    # A tool's own setting for the estimate comes from a hook outside the
    # script, so that the script keeps to standard commands.
    if {[info exists ::env(PARASITICS_HOOK)] && $::env(PARASITICS_HOOK) ne ""} {
        source $::env(PARASITICS_HOOK)
    }
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CLOCK SINKS
# Sinks are the clock pins of edge-triggered registers and the clocked input
# pins of the memories. Arrivals are late rising arrivals with the derates of
# the mode's constraints.
set block [ord::get_db_block]
set sinks [dict create]
foreach pin [get_pins [all_registers -clock_pins -edge_triggered]] {
    dict set sinks [get_full_name $pin] $pin
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] && [llength [get_property $pin clocks]]} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

set domains [dict create]
set clock_pin_of [dict create]
set macro_pins 0
dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        lappend failures "sink $name has [llength $clocks] clocks ($clocks)"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        lappend failures "sink $name has no arrival"
        continue
    }
    dict lappend domains $clocks [list $name $arrival]
    dict set clock_pin_of [get_full_name [get_property $pin instance]] [list $clocks $arrival $name]
    if {[[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
        incr macro_pins
    }
}
if {![dict size $domains]} {
    lappend failures "no clock sink found"
}

set report [open $report_path w]
puts $report "$layout, mode $mode, corner $corner, $parasitics, [dict size $sinks] sinks with $macro_pins memory clock pins"

# INSERTION DELAY AND SKEW BY DOMAIN
dict for {clock entries} $domains {
    set ordered [lsort -real -index 1 $entries]
    lassign [lindex $ordered 0] early_pin early
    lassign [lindex $ordered end] late_pin late
    set skew [expr {$late - $early}]
    set line [format "%-8s %5d sinks  insertion %.3f ns (%s)  skew %.3f ns (%s .. %s)" \
        $clock [llength $ordered] $late $late_pin $skew $early_pin $late_pin]
    puts $line
    puts $report $line
    if {$late > $insertion_limit} {
        lappend failures [format "%s insertion delay %.3f ns over %.3f ns" $clock $late $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.3f ns" $clock $skew $skew_limit]
    }
    foreach entry $ordered {
        puts $report [format "  sink %-8s %8.3f  %s" $clock [lindex $entry 1] [lindex $entry 0]]
    }
}

# SKEW AT THE CROSSINGS
# Every register pair on a timed path between clk_core and clk_cfg is counted,
# as capture arrival minus launch arrival. Both clocks leave their pins on the
# same rising edge, so the difference is the skew that the path sees.
if {[llength [get_clocks -quiet {clk_core clk_cfg}]] == 2} {
    foreach {launch capture} {clk_cfg clk_core clk_core clk_cfg} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 1000000 -endpoint_path_count 1]
        set pairs {}
        set launchers [dict create]
        foreach path_end $ends {
            set capture_inst [get_full_name [get_property [get_property $path_end endpoint] instance]]
            if {![dict exists $clock_pin_of $capture_inst]} {
                lappend failures "crossing endpoint $capture_inst is not a counted sink"
                continue
            }
            lassign [dict get $clock_pin_of $capture_inst] capture_clock capture_arrival capture_pin
            foreach start [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
                if {[get_property $start is_port]} continue
                set launch_inst [get_full_name [get_property $start instance]]
                if {![dict exists $clock_pin_of $launch_inst]} continue
                lassign [dict get $clock_pin_of $launch_inst] launch_clock launch_arrival launch_pin
                if {$launch_clock ne $launch} continue
                dict set launchers $launch_pin 1
                lappend pairs [list [expr {$capture_arrival - $launch_arrival}] $launch_pin $capture_pin]
            }
        }
        if {![llength $pairs]} {
            lappend failures "no register pair found from $launch to $capture"
            continue
        }
        set pairs [lsort -real -index 0 $pairs]
        lassign [lindex $pairs 0] low low_launch low_capture
        lassign [lindex $pairs end] high high_launch high_capture
        set line [format "%s to %s: %d capture and %d launch registers, %d pairs, skew %.3f to %.3f ns" \
            $launch $capture [llength $ends] [dict size $launchers] [llength $pairs] $low $high]
        puts $line
        puts $report $line
        puts $report [format "  lowest  %.3f ns  %s -> %s" $low $low_launch $low_capture]
        puts $report [format "  highest %.3f ns  %s -> %s" $high $high_launch $high_capture]
        foreach pair $pairs {
            puts $report [format "  pair %8.3f  %s -> %s" {*}$pair]
        }
        if {max(abs($low), abs($high)) > $crossing_limit} {
            lappend failures [format "%s to %s skew %.3f to %.3f ns, beyond %.3f ns" $launch $capture $low $high $crossing_limit]
        }
    }
} elseif {$mode eq "func"} {
    lappend failures "clk_core and clk_cfg are not both defined in func"
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    puts "Clock check $mode $corner on $layout: [llength $failures] failures"
    exit 1
}
puts "Clock check $mode $corner on $layout: pass"
