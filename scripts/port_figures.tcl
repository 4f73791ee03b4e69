source flow/closure_settings.tcl
set view $::env(VIEW)
set corner $::env(CORNER)
set figures_path $::env(FIGURES)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# PORTS THE CHIP TIMES
# Protection, byte strobes and the two low address bits are never read, so
# they have no timing arc. They are listed here and must stay without a path.
set input_groups {
    adc {adc_valid adc_data[*]}
    cfg {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wvalid s_axi_bready
         s_axi_araddr[*] s_axi_arvalid s_axi_rready temp_bin[*]}
}
set output_groups {
    cor {cor_valid cor_data[*]}
    axi {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
         s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}
}
set unread_inputs {s_axi_awprot[*] s_axi_arprot[*] s_axi_wstrb[*]
    s_axi_awaddr[0] s_axi_awaddr[1] s_axi_araddr[0] s_axi_araddr[1]}
set clocks {clk_core clk_cfg}

# LIBRARIES AND DESIGN
# The model's session reads the corner's cells as well, for the driving cell
# that the constraints name.
read_liberty $platform_dir/lib/[dict get $corner_cells $corner].lib
if {$view eq "model"} {
    set liberty_path $::env(LIBERTY)
    if {![file readable $liberty_path]} {
        error "no timing model at $liberty_path"
    }
    read_liberty $liberty_path
    set model_pins [get_lib_pins -quiet */$design_top/*]
    if {![llength $model_pins]} {
        error "$liberty_path holds no cell $design_top"
    }

    # The model is placed alone in a top whose ports carry the block's names,
    # so the block's own constraints apply unchanged.
    set directions [dict create]
    set widths [dict create]
    foreach pin $model_pins {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus index]} {
            dict set directions $bus $direction
            if {![dict exists $widths $bus] || $index >= [dict get $widths $bus]} {
                dict set widths $bus [expr {$index + 1}]
            }
        } else {
            dict set directions $name $direction
            dict set widths $name 0
        }
    }
    file mkdir $::env(SCRATCH_DIR)
    set wrapper_path $::env(SCRATCH_DIR)/${design_top}_pins.v
    set handle [open $wrapper_path w]
    puts $handle "module ${design_top}_pins ([join [dict keys $directions] {, }]);"
    dict for {name direction} $directions {
        set width [dict get $widths $name]
        puts $handle "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    }
    set connections [lmap name [dict keys $directions] {string cat . $name ( $name )}]
    puts $handle "  $design_top block ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper_path
    link_design ${design_top}_pins
    set source "model $liberty_path"
} elseif {$view eq "flat"} {
    foreach master $macro_masters {
        read_liberty $macro_view_dir/${master}_[dict get $corner_macros $corner].lib
    }
    read_verilog $::env(NETLIST)
    link_design $design_top
    set source "flat $::env(NETLIST)"
} else {
    error "VIEW is model or flat, not $view"
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$view eq "flat"} {
    read_spef $::env(SPEF)
    append source " with $::env(SPEF)"
}
set_propagated_clock [all_clocks]

# REPORT READING
# Paths are read from the full report, one row at a time. A row that fits
# none of the known forms stops the run, so a changed report can never give
# a figure from the wrong row.
proc read_paths {args} {
    with_output_to_variable text [list report_checks {*}$args -format full_clock_expanded -digits 4]
    set paths {}
    set path {}
    set state none
    foreach line [split $text \n] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\[[A-Z]+ [A-Z]+-[0-9]+\]} $line]} continue
        if {$line eq "No paths found."} continue
        if {[regexp {^Startpoint: } $line]} {
            if {[dict size $path]} {
                lappend paths $path
            }
            set path [dict create launch {} capture {} slack {}]
            set state header
            continue
        }
        if {$state eq "header" && [regexp {^(Endpoint: |Path Group: |Path Type: (max|min)$|\s+\(.*\)$)} $line]} continue
        if {$state eq "header" && [regexp {^\s+Delay\s+Time\s+Description$} $line]} {
            set state launch
            continue
        }
        if {[regexp {^\s*-?[0-9]+\.[0-9]+\s+data arrival time$} $line]} {
            if {$state eq "launch"} {
                set state capture
            }
            continue
        }
        if {[regexp {^\s*-?[0-9]+\.[0-9]+\s+data required time$} $line]} {
            if {$state eq "capture"} {
                set state summary
            }
            continue
        }
        if {$state eq "summary" && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+slack \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set path slack $slack
            set state done
            continue
        }
        if {$state in {launch capture}
            && [regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[v^]\s+)?(\S.*)$} $line -> delay time description]} {
            dict lappend path $state [list $delay $time $description]
            continue
        }
        error "unparsed line in report_checks $args: '$line'"
    }
    if {[dict size $path]} {
        lappend paths $path
    }
    foreach path $paths {
        if {[dict get $path slack] eq ""} {
            error "report_checks $args: a path ends without a slack"
        }
    }
    return $paths
}

# {delay time} of the first row of a section whose description matches
proc find_row {path section pattern} {
    foreach row [dict get $path $section] {
        if {[regexp $pattern [lindex $row 2]]} {
            return [lrange $row 0 1]
        }
    }
    return {}
}

proc section_clock {path section} {
    foreach row [dict get $path $section] {
        if {[regexp {^clock (\S+) \(rise edge\)$} [lindex $row 2] -> clock]} {
            return [list $clock [lindex $row 1]]
        }
    }
    error "no rising clock edge in the $section section"
}

proc clock_pin_time {path section clock} {
    set pin [get_full_name [get_property [get_clocks $clock] sources]]
    set row [find_row $path $section "^[string map {\[ \\\[ \] \\\]} $pin] \\(in\\)\$"]
    if {![llength $row]} {
        error "no arrival at clock pin $pin in the $section section"
    }
    return [lindex $row 1]
}

proc port_time {path port suffix} {
    set row [find_row $path launch "^[string map {\[ \\\[ \] \\\]} $port] \\($suffix\\)\$"]
    if {![llength $row]} {
        error "no arrival at port $port"
    }
    return [lindex $row 1]
}

# PIN FIGURES
# Every figure is referred to the clock edge at the block's clock pin and
# leaves out the clock uncertainty, which the chip adds once. Setup and hold
# count against the port's own clock, whose next edge is one period later.
proc input_figure {path port side} {
    lassign [section_clock $path launch] launch_clock launch_edge
    lassign [section_clock $path capture] capture_clock capture_edge
    set arrival [port_time $path $port in]
    set pin_offset [expr {[clock_pin_time $path capture $capture_clock] - $capture_edge}]
    set uncertainty [lindex [find_row $path capture {^clock uncertainty$}] 0]
    if {$uncertainty eq ""} {
        set uncertainty 0.0
    }
    set slack [dict get $path slack]
    if {$side eq "max"} {
        set period [get_property [get_clocks $launch_clock] period]
        return [expr {$launch_edge + $period + $pin_offset - $arrival - $slack + $uncertainty}]
    }
    return [expr {$arrival - $slack - $uncertainty - $launch_edge - $pin_offset}]
}

proc output_figure {path port} {
    lassign [section_clock $path launch] launch_clock launch_edge
    lassign [section_clock $path capture] capture_clock capture_edge
    set arrival [port_time $path $port out]
    set pin_offset [expr {[clock_pin_time $path launch $launch_clock] - $launch_edge}]
    set period [get_property [get_clocks $capture_clock] period]
    set reference [expr {floor(($launch_edge + 1e-6) / $period) * $period}]
    return [expr {$arrival - $pin_offset - $reference}]
}

proc port_names {patterns {leave_out {}}} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            fail "no port matches $pattern"
            continue
        }
        foreach port $ports {
            set name [get_full_name $port]
            if {$name ni $leave_out} {
                lappend names $name
            }
        }
    }
    return [lsort -dictionary -unique $names]
}

set figures {}
set unread [port_names $unread_inputs]
foreach port $unread {
    if {[llength [read_paths -from [get_ports $port] -path_delay max]]} {
        fail "unread input $port has a timing path"
    }
}

# INPUTS
dict for {group patterns} $input_groups {
    foreach port [port_names $patterns $unread] {
        foreach {kind side} {setup max hold min} {
            set paths [read_paths -from [get_ports $port] -path_delay $side]
            if {![llength $paths]} {
                fail "no $kind path from $port"
                continue
            }
            set worst [tcl::mathfunc::max {*}[lmap path $paths {input_figure $path $port $side}]]
            lappend figures [list $kind $group $port $worst]
        }
    }
}

# OUTPUTS
dict for {group patterns} $output_groups {
    foreach port [port_names $patterns] {
        foreach {kind side pick} {output_max max max output_min min min} {
            set paths [read_paths -to [get_ports $port] -path_delay $side]
            if {![llength $paths]} {
                fail "no clock-to-output path to $port ($side)"
                continue
            }
            set worst [tcl::mathfunc::$pick {*}[lmap path $paths {output_figure $path $port}]]
            lappend figures [list $kind $group $port $worst]
        }
    }
}

# CLOCK INSERTION
# Rising edges from the clock pin to the sinks of its tree. In the model the
# sinks are the cell's own clock tree figures.
foreach clock $clocks {
    with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4]
    set transition {}
    set latency {}
    foreach line [split $text \n] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^\[[A-Z]+ [A-Z]+-[0-9]+\]} $line]} continue
        if {[regexp {^Clock (\S+)$} $line -> name]} {
            if {$name ne $clock} {
                error "report_clock_latency for $clock reports $name"
            }
            continue
        }
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set transition $from$to
            continue
        }
        if {[regexp {^\s+min\s+max$} $line]
            || [regexp {^\s+-?[0-9.]+\s+-?[0-9.]+ source latency$} $line]
            || [regexp {^\s+-?[0-9.]+\s+network latency \S+$} $line]
            || [regexp {^\s+-?[0-9.]+ skew$} $line]} continue
        if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
            if {$transition eq "riserise"} {
                set latency [list $earliest $latest]
            }
            continue
        }
        error "unparsed line in report_clock_latency: '$line'"
    }
    if {![llength $latency]} {
        fail "no rising insertion delay for $clock"
        continue
    }
    lappend figures [list insertion_min $clock $clock [lindex $latency 0]]
    lappend figures [list insertion_max $clock $clock [lindex $latency 1]]
}

# CROSSINGS
# Worst slack of the paths between the two domains in the flat block. Skew
# that the chip adds between the clk_core and clk_cfg pins comes out of it.
if {$view eq "flat"} {
    foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
        foreach {kind side} {crossing_setup max crossing_hold min} {
            set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side]
            if {![llength $ends]} {
                fail "no $side path from $launch to $capture"
                continue
            }
            lappend figures [list $kind $launch $capture [get_property [lindex $ends 0] slack]]
        }
    }
}

# FIGURES
if {[llength $failures]} {
    puts "Port figures $view $corner: [llength $failures] failures"
    exit 1
}
set handle [open $figures_path w]
puts $handle "# $source, corner $corner"
foreach figure $figures {
    lassign $figure kind group port value
    puts $handle [format "%s %s %s %.4f" $kind $group $port $value]
}
close $handle
puts "Port figures $view $corner: [llength $figures] figures in $figures_path"
