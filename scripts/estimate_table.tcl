foreach name {ESTIMATE_FIGURES ROUTED_FIGURES TOLERANCE_NS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set tolerance $::env(TOLERANCE_NS)
if {![string is double -strict $tolerance] || $tolerance <= 0} {
    error "TOLERANCE_NS holds no tolerance in ns: '$tolerance'"
}
set corners {slow fast}
set failures {}
file delete -force $::env(REPORT)

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# FIGURES
# Each line of a figures file is a Tcl list whose first word names the record.
proc read_figures {path} {
    if {![file readable $path]} {
        error "no readable figures file at $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    set figures [dict create inputs {} sinks {} kinds {} clock_paths {} arrivals {} paths {}]
    set sizes {input 4 sink 3 clock_path 3 arrival 4 path 7}
    set number 0
    foreach line [split $text \n] {
        incr number
        if {$line eq ""} continue
        if {[catch {llength $line} words] || ![dict exists $sizes [lindex $line 0]]
            || $words != [dict get $sizes [lindex $line 0]]} {
            error "$path:$number: unread line: $line"
        }
        set fields [lrange $line 1 end]
        switch -- [lindex $line 0] {
            input {
                lassign $fields step name hash
                dict lappend figures inputs [list $step $name $hash]
            }
            sink {
                lassign $fields name kind
                dict lappend figures sinks $name
                dict set figures kinds $name $kind
            }
            clock_path {
                lassign $fields name cells
                dict set figures clock_paths $name $cells
            }
            arrival {
                lassign $fields corner name time
                if {![string is double -strict $time]} {
                    error "$path:$number: arrival '$time' is no number"
                }
                dict set figures arrivals $corner $name $time
            }
            path {
                lassign $fields corner delay endpoint start arrival slack
                if {![string is double -strict $arrival] || ![string is double -strict $slack]} {
                    error "$path:$number: path figures '$arrival' and '$slack' are no numbers"
                }
                dict set figures paths $corner,$delay,$endpoint [list $start $arrival $slack]
            }
        }
    }
    if {![llength [dict get $figures sinks]]} {
        error "$path lists no sink"
    }
    return $figures
}

set estimate [read_figures $::env(ESTIMATE_FIGURES)]
set routed [dict create]
set routed_inputs {}
foreach path $::env(ROUTED_FIGURES) {
    set figures [read_figures $path]
    set read [dict keys [dict get $figures arrivals]]
    if {[llength $read] != 1 || [lindex $read 0] ni $corners} {
        error "$path holds arrivals at '$read', where one of $corners is expected"
    }
    set corner [lindex $read 0]
    if {[dict exists $routed $corner]} {
        error "two routed figures files for $corner"
    }
    dict set routed $corner $figures
    lappend routed_inputs {*}[dict get $figures inputs]
}
foreach corner $corners {
    if {![dict exists $routed $corner]} {
        error "no routed figures for $corner among $::env(ROUTED_FIGURES)"
    }
}

# DIFFERENCES
# Routed minus estimate, for every sink of the estimate at each corner
set sinks [dict get $estimate sinks]
set rows {}
set differences [dict create slow {} fast {}]
set over 0
foreach sink $sinks {
    set row [list $sink [dict get $estimate kinds $sink]]
    set path_state same
    foreach corner $corners {
        set figures [dict get $routed $corner]
        if {$sink ni [dict get $figures sinks]} {
            fail "sink $sink is missing from the routed figures at $corner"
            lappend row - - -
            continue
        }
        if {![dict exists $estimate arrivals $corner $sink]} {
            fail "no estimated arrival at $corner for $sink"
            lappend row - - -
            continue
        }
        if {![dict exists $figures arrivals $corner $sink]} {
            fail "no routed arrival at $corner for $sink"
            lappend row - - -
            continue
        }
        set before [dict get $estimate arrivals $corner $sink]
        set after [dict get $figures arrivals $corner $sink]
        set difference [expr {$after - $before}]
        dict lappend differences $corner $difference
        if {abs($difference) > $tolerance} {
            incr over
            fail [format "%s %s: routed %.3f ns, estimate %.3f ns, %+.3f ns beyond %.3f ns" \
                $corner $sink $after $before $difference $tolerance]
        }
        lappend row [format %.3f $before] [format %.3f $after] [format %+.3f $difference]

        # Cells on the clock path, by name and then by master
        set cells_before [dict get $estimate clock_paths $sink]
        set cells_after [dict get $figures clock_paths $sink]
        if {[lmap cell $cells_before {lindex $cell 0}] ne [lmap cell $cells_after {lindex $cell 0}]} {
            set path_state changed
        } elseif {$cells_before ne $cells_after && $path_state eq "same"} {
            set path_state resized
        }
    }
    lappend row $path_state
    lappend rows $row
}
foreach sink [dict get [dict get $routed slow] sinks] {
    if {$sink ni $sinks} {
        fail "routed sink $sink is not in the estimate"
    }
}

set summary [dict create]
foreach corner $corners {
    set values [dict get $differences $corner]
    if {![llength $values]} {
        fail "no difference at $corner"
        dict set summary $corner [list - -]
        continue
    }
    set worst 0.0
    foreach value $values {
        if {abs($value) > abs($worst)} {
            set worst $value
        }
    }
    dict set summary $corner [list [format %+.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [format %+.3f $worst]]
}
set compared [expr {[llength [dict get $differences slow]] + [llength [dict get $differences fast]]}]
if {$over} {
    set verdict [format "%d of %d differences lie beyond %.3f ns." $over $compared $tolerance]
} else {
    set verdict [format "All %d differences lie within %.3f ns." $compared $tolerance]
}

# REPORT
proc table_row {cells} {
    set lines {}
    set first 1
    foreach cell $cells {
        lappend lines [expr {$first ? "   * - " : "     - "}]$cell
        set first 0
    }
    join $lines \n
}

proc literal {text} {
    return "``$text``"
}

set report [open $::env(REPORT) w]
puts $report "Clock arrivals on global routes and on the routed layout"
puts $report "========================================================"
puts $report ""
puts $report "The flow judges the clock tree and repairs timing on the global routes of"
puts $report "the repaired placement, with the technology LEF's via resistance. Each row"
puts $report "gives the late rising clk_core arrival at one sink on those estimates and"
puts $report "on the routed layout with the sign-off run's extracted parasitics, both in"
puts $report "the flow constraints, at slow and at fast. A difference is routed minus"
puts $report "estimate, in ns."
puts $report ""
puts $report "Between the two layouts the route stage repairs on its global routes, the"
puts $report "hold ECOs add cells and detailed routing replaces the estimates, so each"
puts $report "difference also holds what those steps changed. The last column tells"
puts $report "whether the cells on the sink's clock path kept their names and masters."
puts $report ""
puts $report "The estimates take the extraction rules' nominal capacitance at every"
puts $report "corner, while the routed parasitics scale it by 1.12 at slow and 0.88 at"
puts $report "fast, so the routed arrivals tend to come later at slow and earlier at fast."
puts $report ""
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
puts $report [table_row {Sink Kind "Estimate slow" "Routed slow" Difference "Estimate fast" "Routed fast" Difference "Clock path"}]
foreach row $rows {
    puts $report [table_row [lreplace $row 0 0 [literal [lindex $row 0]]]]
}
puts $report ""
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
puts $report [table_row {Corner "Mean difference" "Worst difference"}]
foreach corner $corners {
    puts $report [table_row [list $corner {*}[dict get $summary $corner]]]
}
puts $report ""
puts $report [format "Tolerance %.3f ns. %s" $tolerance $verdict]
puts $report ""

puts $report "Named paths"
puts $report "-----------"
puts $report ""
puts $report "Setup at slow and hold at fast on the worst path to each endpoint. Hold"
puts $report "repair and the ECOs change data paths, so these figures are shown and not"
puts $report "judged."
puts $report ""
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
puts $report [table_row {Endpoint Check "Start, estimate" "Start, routed" "Arrival, estimate" "Arrival, routed" "Slack, estimate" "Slack, routed"}]
foreach key [dict keys [dict get $estimate paths]] {
    lassign [split $key ,] corner delay endpoint
    set check [expr {$delay eq "max" ? "setup, $corner" : "hold, $corner"}]
    lassign [dict get $estimate paths $key] start_before arrival_before slack_before
    set routed_paths [dict get [dict get $routed $corner] paths]
    if {![dict exists $routed_paths $key]} {
        fail "no routed $delay path at $corner to $endpoint"
        continue
    }
    lassign [dict get $routed_paths $key] start_after arrival_after slack_after
    set start_after [expr {$start_after eq $start_before ? "same" : [literal $start_after]}]
    puts $report [table_row [list [literal $endpoint] $check [literal $start_before] $start_after \
        [format %.3f $arrival_before] [format %.3f $arrival_after] \
        [format %+.3f $slack_before] [format %+.3f $slack_after]]]
}
puts $report ""

puts $report "Inputs"
puts $report "------"
puts $report ""
puts $report ".. list-table::"
puts $report "   :header-rows: 1"
puts $report ""
puts $report [table_row {Step File SHA-256}]
foreach input [concat [dict get $estimate inputs] $routed_inputs] {
    lassign $input step name hash
    puts $report [table_row [list $step [literal $name] [literal [string range $hash 0 15]]]]
}
close $report

puts "Estimate check: $verdict"
if {[llength $failures]} {
    puts "Estimate check: [llength $failures] failures, table in $::env(REPORT)"
    exit 1
}
puts "Estimate check: pass, table in $::env(REPORT)"
