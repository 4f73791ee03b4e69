# NAMED HOLD REPAIR
# Every cell that hold repair adds is renamed with its own prefix, so that the
# routed design can be searched for the hold-fix share.
proc repair_hold_named {args} {
    global hold_buffer_prefix
    set block [ord::get_db_block]
    set existing [dict create]
    set count 0
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
        if {[string match $hold_buffer_prefix* [$inst getName]]} {
            incr count
        }
    }
    repair_timing -hold {*}$args
    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            while {[$block findInst $hold_buffer_prefix[incr count]] ne "NULL"} {}
            $inst rename $hold_buffer_prefix$count
            incr added
        }
    }
    puts "Hold repair: $added cells added"
}

# TIMING AND AREA REPORTS
# One summary line per corner and the worst paths, under the stage's name.
proc write_timing_reports {folder stage} {
    global corners hold_buffer_prefix report_path_count
    file mkdir $folder
    set summary [open $folder/${stage}_summary.rpt w]
    puts $summary [format "%-5s %9s %9s %9s" corner setup_wns setup_tns hold_wns]
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts $summary [format "%-5s %9.3f %9.3f %9.3f" $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }

    set cell_area 0.0
    set hold_area 0.0
    set hold_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match $hold_buffer_prefix* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_cells
        }
    }
    puts $summary [format "standard cells %.0f um2, hold-fix cells %d, %.0f um2, %.2f%%" \
        $cell_area $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]
    close $summary
    report_design_area >> $folder/${stage}_summary.rpt

    foreach corner $corners {
        report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew capacitance fanout} \
            > $folder/${stage}_setup_$corner.rpt
        report_checks -path_delay min -scene $corner -group_path_count 5 > $folder/${stage}_hold_$corner.rpt
    }
    report_checks -path_delay max -group_path_count $report_path_count -format end > $folder/${stage}_setup_ends.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/${stage}_electrical.rpt
}

# ROUTED PARASITICS BY CORNER
# The kit's rules are nominal, so each corner's file scales the capacitance
# of the one extraction. Files go to STEM.spef and STEM_CORNER.spef.
# Resistance comes from the technology LEF, as in sign-off: the rules file
# gives vias about a tenth of the LEF's 20 ohm a cut, so the long clk_core
# branches, dense with vias, came out a third as resistive, and the worst
# crossing hold at fast read 0.146 ns here against sign-off's 0.068 ns
# (release-1.0 layout). With the LEF's resistance it reads 0.082 ns.
proc read_routed_parasitics {stem} {
    global corners corner_capacitance platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -lef_res
    write_spef $stem.spef
    set nominal [open $stem.spef]
    set text [read $nominal]
    close $nominal
    foreach corner $corners {
        set scale [dict get $corner_capacitance $corner]
        if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "$stem.spef gives its capacitance in another unit than 1 PF"
        }
        set spef [open ${stem}_$corner.spef w]
        puts -nonewline $spef $scaled
        close $spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# CLOCK ARRIVALS
# Latest rising arrival of a clock at a pin, in ns.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
        error "no arrival of $clock at [get_full_name $pin] at $corner"
    }
    return $late
}

proc mean_arrival {pins clock corner} {
    set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc register_of {pin} {
    get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK
}

# Insertion and skew of each clock at its register clock pins, the memories'
# lead over the registers that write them, the skew between clk_core and
# clk_cfg at the registers that cross, and clk_scan at the two muxes.
proc write_clock_report {file} {
    global corners
    set report [open $file w]
    puts $report [format "%-9s %-5s %8s %8s %8s %8s" clock corner min max skew mean]
    foreach clock {clk_core clk_cfg clk_scan} {
        set pins [get_pins [all_registers -clock $clock -clock_pins]]
        foreach corner $corners {
            set times [lmap pin $pins {clock_arrival $pin $clock $corner}]
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            puts $report [format "%-9s %-5s %8.3f %8.3f %8.3f %8.3f" $clock $corner $low $high [expr {$high - $low}] $mean]
        }
    }

    puts $report ""
    puts $report [format "%-32s %-5s %8s %8s %8s" memory corner clock writers lead]
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
        set name [get_full_name $macro]
        set writers [get_fanin -to [get_pins $name/A_DIN*] -startpoints_only]
        set writers [get_pins -quiet $writers -filter "is_register_clock"]
        foreach corner $corners {
            set clock_pin [clock_arrival [get_pins $name/A_CLK] clk_core $corner]
            set mean [mean_arrival $writers clk_core $corner]
            puts $report [format "%-32s %-5s %8.3f %8.3f %8.3f" $name $corner $clock_pin $mean [expr {$mean - $clock_pin}]]
        }
    }

    # Pairs of registers joined by a path from one clock to the other.
    set core_pins [dict create]
    foreach pin [get_pins [all_registers -clock clk_core -clock_pins]] {
        dict set core_pins [get_full_name $pin] $pin
    }
    set pairs {}
    foreach pin [get_pins [all_registers -clock clk_cfg -clock_pins]] {
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        foreach end [get_fanout -from $outputs -endpoints_only] {
            set capture [register_of $end]
            if {$capture ne "" && [dict exists $core_pins [get_full_name $capture]]} {
                lappend pairs [list $pin clk_cfg $capture clk_core]
            }
        }
        set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
        foreach start [get_fanin -to $inputs -startpoints_only] {
            if {[catch {get_full_name $start} start_name] || ![dict exists $core_pins $start_name]} continue
            lappend pairs [list $start clk_core $pin clk_cfg]
        }
    }
    set pairs [lsort -unique $pairs]
    puts $report ""
    puts $report "Crossings between clk_core and clk_cfg: [llength $pairs] pairs of registers"
    puts $report [format "%-5s %10s %10s %10s" corner core_mean cfg_mean worst_skew]
    foreach corner $corners {
        set worst 0.0
        set times [dict create clk_core {} clk_cfg {}]
        foreach pair $pairs {
            lassign $pair launch launch_clock capture capture_clock
            set launch_time [clock_arrival $launch $launch_clock $corner]
            set capture_time [clock_arrival $capture $capture_clock $corner]
            dict lappend times $launch_clock $launch_time
            dict lappend times $capture_clock $capture_time
            set worst [expr {max($worst, abs($launch_time - $capture_time))}]
        }
        set means [lmap clock {clk_core clk_cfg} {
            set values [dict get $times $clock]
            expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
        }]
        puts $report [format "%-5s %10.3f %10.3f %10.3f" $corner {*}$means $worst]
    }

    puts $report ""
    foreach corner $corners {
        puts $report [format "clk_scan at the muxes, %-5s core %.3f cfg %.3f" $corner \
            [clock_arrival [get_pins u_core_clock_mux.u_mux/A1] clk_scan $corner] \
            [clock_arrival [get_pins u_cfg_clock_mux.u_mux/A1] clk_scan $corner]]
    }
    close $report
}
