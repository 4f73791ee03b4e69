foreach name {STEP IN_DB FIGURES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set step $::env(STEP)
set figures_path $::env(FIGURES)
if {$step ni {estimate routed}} {
    error "STEP is $step, not estimate or routed"
}
if {$step eq "routed"} {
    foreach name {CORNER SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    if {$::env(CORNER) ni {slow fast}} {
        error "CORNER is $::env(CORNER), not slow or fast"
    }
    set inputs [list $::env(IN_DB) $::env(SPEF)]
} else {
    set inputs [list $::env(IN_DB)]
}
foreach input $inputs {
    if {![file readable $input]} {
        error "no readable file at $input"
    }
}
set failures {}
file delete -force $figures_path

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        puts "Estimate check $::step: [llength $::failures] failures"
        exit 1
    }
}

source flow/open_corners.tcl
source flow/closure_procs.tcl

# SINKS
# Registers near the root and at the far east edge on plain branches, the
# latest plain register, registers behind clock gates, and memory clock pins.
# The stat1k outline has one statistics read gate and one statistics memory,
# which forms the spine, with the coefficient banks in the north corners.
if {$flow_outline eq "stat1k"} {
    set stat_sinks {
        {u_stats.read_data[0]$_DFF_P_/CLK}                  "statistics read gate, bit 0"
        {u_stats.read_data[63]$_DFF_P_/CLK}                 "statistics read gate, bit 63"
    }
    set memory_sinks {
        {u_stats.u_stat.u_macro/A_CLK}                      "memory, centre"
        {u_coef.u_coef_b.u_macro/A_CLK}                     "memory, north-east"
        {u_snapshot.u_snap_raw.u_macro/A_CLK}               "memory, south-west"
    }
    set stat_write_pin {u_stats.u_stat.u_macro/A_DIN[0]}
} else {
    set stat_sinks {
        {u_stats.read_gates[2].read_data[0]$_DFF_P_/CLK}    "statistics read gate, west"
        {u_stats.read_gates[3].read_data[63]$_DFF_P_/CLK}   "statistics read gate, east edge"
    }
    set memory_sinks {
        {u_stats.u_stat2.u_macro/A_CLK}                     "memory, north-west"
        {u_coef.u_coef_b.u_macro/A_CLK}                     "memory, centre"
        {u_snapshot.u_snap_raw.u_macro/A_CLK}               "memory, south-west"
    }
    set stat_write_pin {u_stats.u_stat2.u_macro/A_DIN[0]}
}
set sinks [list \
    {u_trim.s1_data[28]$_DFF_P_/CLK}                    "west, next to the root buffer" \
    {u_corrector.cor_data[53]$_DFF_PN0_/CLK}            "east edge" \
    {u_bridge.mreq_wdata[59]$_DFFE_PP_/CLK}             "control band, latest plain branch" \
    {u_coef.set_sigma[0]$_SDFFE_PP0P_/CLK}              "commit gate" \
    {u_coef.coef_a_din[0]$_SDFFE_PP0P_/CLK}             "coefficient write gate" \
    {u_coef.coef_b_q[44]$_DFF_P_/CLK}                   "coefficient read gate" \
    {*}$stat_sinks \
    {u_estimator.lms_step[0]$_DFFE_PN0P_/CLK}           "LMS step gate" \
    {u_fir.taps[27]$_DFF_P_/CLK}                        "tap gate" \
    {*}$memory_sinks]

# NAMED PATHS
# Setup at slow, hold at fast
set paths [list \
    {u_coef.coef_b_q[44]$_DFF_P_/D}     max slow \
    {u_coef.set_sigma[0]$_SDFFE_PP0P_/D} max slow \
    $stat_write_pin                     min fast \
    {u_fir.taps[27]$_DFF_P_/D}          min fast]

foreach {name kind} $sinks {
    if {![llength [get_pins -quiet $name]]} {
        fail "sink $name is not in $::env(IN_DB)"
    }
}
foreach {name delay corner} $paths {
    if {![llength [get_pins -quiet $name]]} {
        fail "path endpoint $name is not in $::env(IN_DB)"
    }
}
stop_on_failures

# PARASITICS
if {$step eq "estimate"} {
    global_route
    estimate_parasitics -global_routing
    set corners_read {slow fast}
} else {
    # The one file serves every corner of the session, so that the annotation
    # report, which counts one corner, stands for the corner that is read.
    set corner $::env(CORNER)
    read_spef $::env(SPEF)
    set corners_read [list $corner]

    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated [dict create]
    set counted 0
    foreach line [split $annotation \n] {
        if {$line eq ""} continue
        if {[regexp {^Found ([0-9]+) (?:unannotated|partially unannotated) drivers\.$} $line -> count]} {
            incr counted $count
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            dict set unannotated $name 1
        } else {
            error "unread line in the annotation report: $line"
        }
    }
    if {[dict size $unannotated] != $counted} {
        error "the annotation report counts $counted drivers and lists [dict size $unannotated]"
    }

    # Unread inputs and the spares' open outputs drive nothing and may stay
    # unannotated.
    set loaded 0
    foreach name [dict keys $unannotated] {
        set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        if {![llength $object]} {
            error "report_parasitic_annotation names $name, which is no pin or port"
        }
        set net [get_nets -quiet -of_objects $object]
        if {![llength $net] || $net eq "NULL"} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr loaded
        }
    }
    if {$loaded} {
        fail "$corner: $loaded loaded drivers without parasitics in $::env(SPEF)"
    }
}

# CLOCK PATHS
# Each sink's clk_core path, followed from the sink back to the clock port
# through the input of every cell that carries clk_core.
proc clock_path {sink} {
    set pin $sink
    set cells {}
    set nets {}
    while {[llength $cells] < 40} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
            error "[get_full_name $pin] is on no net"
        }
        lappend nets $net
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            return [list $cells $nets]
        }
        set cell [get_cells -of_objects $driver]
        lappend cells [list [get_full_name $cell] [get_property $cell ref_name]]
        set pin ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {"clk_core" in [lmap clock [get_property $input clocks] {get_name $clock}]} {
                set pin $input
                break
            }
        }
        if {$pin eq ""} {
            error "no input of [get_full_name $cell] carries clk_core"
        }
    }
    error "the clock path of [get_full_name $sink] runs past 40 cells"
}

# FIGURES
set lines {}
foreach input $inputs {
    lappend lines [list input $step [file normalize $input] [lindex [exec sha256sum $input] 0]]
}
foreach {name kind} $sinks {
    set pin [get_pins $name]
    lassign [clock_path $pin] cells nets
    lappend lines [list sink $name $kind]
    lappend lines [list clock_path $name $cells]
    foreach corner $corners_read {
        if {$step eq "routed"} {
            foreach net $nets {
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {![llength $driver]} {
                    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
                }
                if {[llength $driver] && [dict exists $unannotated [get_full_name $driver]]} {
                    fail "$corner: clock net [get_full_name $net] of $name has no parasitics in $::env(SPEF)"
                }
            }
        }
        if {[catch {clock_arrival $pin clk_core $corner} arrival]} {
            fail "$corner: $arrival"
            continue
        }
        lappend lines [list arrival $corner $name $arrival]
    }
}

foreach {name delay corner} $paths {
    if {$corner ni $corners_read} continue
    set ends [find_timing_paths -to [get_pins $name] -path_delay $delay -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
        fail "$corner: no $delay path to $name"
        continue
    }
    set end [lindex $ends 0]
    lappend lines [list path $corner $delay $name [get_full_name [get_property $end startpoint]] \
        [get_property $end arrival] [get_property $end slack]]
}
stop_on_failures

set figures [open $figures_path w]
puts $figures [join $lines \n]
close $figures
puts "Estimate check $step: pass, figures in $figures_path"
