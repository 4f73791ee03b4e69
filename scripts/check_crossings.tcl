source flow/closure_settings.tcl

# CROSSING ALLOWANCE BETWEEN clk_cfg AND clk_core
# The chip's Liberty view of the block carries no register-to-register path,
# so the skew that the chip's trees may leave between the clk_cfg and clk_core
# pins is the block's to absorb. The routed block is timed at one corner with
# the sign-off run's parasitics and the functional constraints unchanged, once
# with the pins aligned and once at each given shift of the clk_cfg pin
# against clk_core (negative: clk_cfg early). Every path between the two
# clocks, in both directions, must meet setup and hold at every shift.
#
# Environment: CORNER (slow, typ or fast), NETLIST, SPEF, SHIFTS (ns, one or
# more), REPORT (a file for the path lines).
set corner $::env(CORNER)
set shifts $::env(SHIFTS)
set report_path $::env(REPORT)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

foreach name {NETLIST SPEF} {
    if {![file readable $::env($name)]} {
        error "$name: no readable file at $::env($name)"
    }
}
if {![llength $shifts] || [lsearch -not -regexp $shifts {^[-+]?[0-9]*\.?[0-9]+$}] >= 0} {
    error "SHIFTS holds no list of shifts in ns: '$shifts'"
}

# ONE CORNER ALONE
# As in sign-off, each corner is timed in a session of its own, the memories'
# fast view paired with the cells' fast view.
read_liberty $platform_dir/lib/[dict get $corner_cells $corner].lib
foreach master $macro_masters {
    read_liberty $macro_view_dir/${master}_[dict get $corner_macros $corner].lib
}
read_verilog $::env(NETLIST)
link_design $design_top
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# PARASITICS OF THIS LAYOUT
# Every driver with a load must be annotated, so parasitics extracted from
# another layout stop the check. Unread inputs and the spares' open outputs
# drive nothing and stay unannotated.
proc loads_of {name} {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $object]} {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set listed [dict create]
set counted 0
foreach line [split $annotation \n] {
    if {$line eq ""} continue
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
        dict set listed $name 1
    } else {
        error "unread line in the annotation report: $line"
    }
}
if {[dict size $listed] != $counted} {
    error "the annotation report counts $counted drivers and lists [dict size $listed]"
}
set loaded 0
foreach name [dict keys $listed] {
    if {[loads_of $name]} {
        incr loaded
        if {$loaded <= 5} {
            fail "$name drives loads and has no parasitics in $::env(SPEF)"
        }
    }
}
if {$loaded} {
    fail "$loaded loaded drivers without parasitics: the parasitics are not of this layout"
}
puts "Crossing check $corner: $counted drivers without parasitics, $loaded of them with loads"

# The four checks between the two clocks. A shift s of the clk_cfg pin moves
# every clk_cfg arrival by s, so each slack moves by s, one way or the other:
# a later clk_cfg takes from cfg-to-core setup and core-to-cfg hold, an
# earlier one from cfg-to-core hold and core-to-cfg setup.
set checks {
    cfg_core_setup {clk_cfg clk_core max -1}
    cfg_core_hold  {clk_cfg clk_core min  1}
    core_cfg_setup {clk_core clk_cfg max  1}
    core_cfg_hold  {clk_core clk_cfg min -1}
}

# Worst path of one check: {slack startpoint endpoint}. A check without a
# path fails, since the block has register pairs both ways.
proc worst_path {launch capture delay} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

set report [open $report_path w]
puts $report "Crossing paths between clk_cfg and clk_core at $corner"
puts $report "netlist $::env(NETLIST)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints constraints/func.sdc, clk_cfg pin shifted by set_clock_latency -source"
puts $report ""
puts $report [format "%-7s %-15s %9s  %s" shift check slack path]

set clk_cfg [get_clocks clk_cfg]
set aligned [dict create]
set largest [dict create early {} late {}]
foreach shift [concat 0.0 $shifts] {
    set_clock_latency -source $shift $clk_cfg
    foreach {name check} $checks {
        lassign $check launch capture delay direction
        set worst [worst_path $launch $capture $delay]
        if {![llength $worst]} {
            fail "no $delay path from $launch to $capture at $corner"
            continue
        }
        lassign $worst slack startpoint endpoint
        set line [format "%+7.3f %-15s %+9.3f  %s -> %s" $shift $name $slack $startpoint $endpoint]
        puts $report $line
        puts "Crossing $corner $line"
        if {$shift == 0.0} {
            dict set aligned $name $slack
            continue
        }
        # The slack must have moved by the shift; a shift that the timer
        # did not apply would pass any layout.
        set expected [expr {[dict get $aligned $name] + $direction * $shift}]
        if {abs($slack - $expected) > 0.002} {
            fail [format "%s at shift %+.3f has slack %+.3f where the shift gives %+.3f" $name $shift $slack $expected]
        }
        if {$slack < 0.0} {
            fail [format "%s %s shift %+.3f ns: slack %+.3f ns, %s -> %s" $corner $name $shift $slack $startpoint $endpoint]
        }
        # The checks that the shift takes from bound the skew in its
        # direction: the shift plus what they keep.
        if {$direction * $shift < 0} {
            set side [expr {$shift < 0 ? "early" : "late"}]
            dict lappend largest $side [expr {abs($shift) + $slack}]
        }
    }
}
set_clock_latency -source 0.0 $clk_cfg

puts $report ""
foreach side {early late} {
    set bounds [dict get $largest $side]
    if {![llength $bounds]} {
        puts $report "clk_cfg $side: no shift run"
        continue
    }
    set allowance [tcl::mathfunc::min {*}$bounds]
    puts $report [format "clk_cfg %-5s against clk_core: largest pin skew taken %.3f ns" $side $allowance]
    puts [format "Crossing check %s: clk_cfg %s by up to %.3f ns" $corner $side $allowance]
}
close $report

if {[llength $failures]} {
    puts "Crossing check $corner: [llength $failures] failures"
    exit 1
}
puts "Crossing check $corner: pass"
