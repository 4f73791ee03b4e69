source flow/closure_settings.tcl

foreach name {CORNER NETLIST DEF SPEF REPORT SLACK_THRESHOLD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set corner $::env(CORNER)
set report_path $::env(REPORT)
set threshold $::env(SLACK_THRESHOLD)
set sdc_path constraints/func.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc_path $::env(SDC)
}
set failures {}
file delete -force $report_path

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc stop_on_failures {} {
    if {[llength $::failures]} {
        puts "Path classes $::corner: [llength $::failures] failures"
        exit 1
    }
}

if {![dict exists $corner_cells $corner]} {
    error "CORNER is $corner, not one of [dict keys $corner_cells]"
}
foreach name {NETLIST DEF SPEF} {
    if {![file readable $::env($name)]} {
        error "$name: no readable file at $::env($name)"
    }
}
if {![file readable $sdc_path]} {
    error "SDC: no readable file at $sdc_path"
}
if {![string is double -strict $threshold]} {
    error "SLACK_THRESHOLD holds no slack in ns: '$threshold'"
}

# ONE CORNER ALONE
read_liberty $platform_dir/lib/[dict get $corner_cells $corner].lib
foreach master $macro_masters {
    read_liberty $macro_view_dir/${master}_[dict get $corner_macros $corner].lib
}
read_verilog $::env(NETLIST)
link_design $design_top
set ::clock_tree_built 1
read_sdc $sdc_path
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# PARASITICS OF THIS LAYOUT
# Unread inputs and the spares' open outputs drive nothing and may stay
# unannotated. Any other driver without parasitics means that the SPEF was
# extracted from another layout.
proc loads_of {name} {
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {![llength $object]} {
        error "report_parasitic_annotation names $name, which is no pin or port"
    }
    # An open pin gives the net NULL.
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net] || $net eq "NULL"} {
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
puts "Path classes $corner: $counted drivers without parasitics, $loaded of them with loads"
stop_on_failures

# STANDARD-CELL AREA
# Areas are the LEF outlines, as in the area check. The Liberty areas of
# sg13g2_sdfrbpq_2 and sg13g2_a22oi_1 differ from them.
set lef_area [dict create]
set lef [open $stdcell_lef]
set master ""
set class ""
while {[gets $lef line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} {
        set class ""
        continue
    }
    if {$class eq ""} {
        regexp {^\s+CLASS\s+([^;]*?)\s*;} $line -> class
    }
    if {$master ne "" && [string match CORE* $class]
        && [regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        dict set lef_area $master [expr {$width * $height}]
    }
}
close $lef

proc cell_area {master} {
    if {![dict exists $::lef_area $master]} {
        error "master $master of the layout is no core cell of $::stdcell_lef"
    }
    dict get $::lef_area $master
}

# Cell list of the layout
set def [open $::env(DEF)]
set declared -1
set section 0
set components [dict create]
set spacers [dict create fill 0 decap 0]
set standard_area 0.0
while {[gets $def line] >= 0} {
    if {!$section} {
        if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
            set section 1
        }
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        set section 2
        break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
        continue
    }
    regsub -all {\\(.)} $name {\1} name
    dict set components $name $master
    if {[regexp {^sg13g2_(fill|decap)_} $master -> kind]} {
        dict incr spacers $kind
    } elseif {![string match RM_IHPSG13_* $master]} {
        set standard_area [expr {$standard_area + [cell_area $master]}]
    }
}
close $def
if {$section != 2 || [dict size $components] != $declared} {
    fail "layout not read: [dict size $components] components of $declared in $::env(DEF)"
}
# The layout may add fill and decap cells to the netlist, nothing else.
set mismatched 0
set netlist_cells [get_cells *]
foreach cell $netlist_cells {
    set name [get_full_name $cell]
    if {![dict exists $components $name] || [dict get $components $name] ne [get_property $cell ref_name]} {
        incr mismatched
        if {$mismatched <= 5} {
            fail "netlist cell $name ([get_property $cell ref_name]) is not in $::env(DEF) as such"
        }
    }
}
set layout_only [expr {[dict size $components] - [llength $netlist_cells] + $mismatched}]
set layout_only_expected [expr {[dict get $spacers fill] + [dict get $spacers decap]}]
if {$mismatched || $layout_only != $layout_only_expected} {
    fail "netlist and layout differ: $mismatched netlist cells unmatched, $layout_only layout cells beyond it, $layout_only_expected of them fill or decap"
}
stop_on_failures

# MACROS
set macros [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set macro_names [dict create]
foreach macro $macros {
    dict set macro_names [get_full_name $macro] 1
}
# The stat1k outline has one statistics memory in place of four banks.
set memory_count [dict get {release-1.1 8 compact 8 stat1k 5} $flow_outline]
if {[llength $macros] != $memory_count} {
    fail "[llength $macros] instances of RM_IHPSG13_* where the block has $memory_count memories"
}
set stat_memory [get_cells -quiet u_stats.u_stat.u_macro]
if {$flow_outline eq "stat1k" && ![llength $stat_memory]} {
    fail "no statistics memory u_stats.u_stat.u_macro on the stat1k outline"
}
set write_pin_pattern {^(A_DIN|A_ADDR)\[[0-9]+\]$|^(A_WEN|A_MEN|A_REN)$}
set write_pin_count 0
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        incr write_pin_count [regexp $write_pin_pattern [get_property $pin lib_pin_name]]
    }
}
if {!$write_pin_count} {
    fail "no A_DIN, A_ADDR, A_WEN, A_MEN or A_REN pin on the memories"
}

# REGISTERS BY UNIT
# coef_a_* and coef_b_* are the registers at the coefficient memories' pins,
# which the AXI writes share with the write-back.
set unit_classes {
    corrector  {^u_corrector\.}
    write_back {^u_coef\.(wb_|coef_[ab]_)}
    fir        {^u_fir\.}
    estimator  {^u_estimator\.}
}
set register_clock [dict create]
foreach clock [all_clocks] {
    foreach register [all_registers -clock $clock] {
        dict set register_clock [get_full_name $register] [get_name $clock]
    }
}
set unit_registers [dict create]
foreach {class pattern} $unit_classes {
    dict set unit_registers $class 0
}
foreach name [dict keys $register_clock] {
    foreach {class pattern} $unit_classes {
        if {[regexp $pattern $name]} {
            dict incr unit_registers $class
            break
        }
    }
}
dict for {class count} $unit_registers {
    if {!$count} {
        fail "no register matches [dict get $unit_classes $class] for class $class"
    }
}

# PATH CLASSES
# A path falls in the first class that it matches. Recovery and removal at
# reset pins, the scan inputs that func mode still times and the enables of
# the clock gates come ahead of the units, so that the unit classes hold
# functional data paths alone.
set classes {
    macro_read  "macro read"
    macro_write "macro write"
    reset       "reset pins"
    scan        "scan inputs"
    gate_enable "clock gate enables"
    corrector   "corrector"
    write_back  "coefficient write-back"
    fir         "FIR"
    estimator   "estimator"
    cfg_core    "clk_cfg to clk_core"
    core_cfg    "clk_core to clk_cfg"
    input       "input to register"
    output      "register to output"
    other       "other"
}
set optional_classes {other}

# The 1024 x 64 statistics memory's reads into u_stats.read_data have two
# cycles for setup, so they are kept apart from the one-cycle macro reads.
if {[llength $stat_memory]} {
    set classes [linsert $classes 0 stat_read "statistics read"]
}

proc clock_name {clock} {
    expr {$clock eq "" ? "" : [get_name $clock]}
}

proc split_pin {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
        return [list "" $name]
    }
    list $instance $pin
}

proc path_class {start_kind start_clock endpoint end_clock} {
    lassign [split_pin $endpoint] instance pin
    if {$start_kind eq "statistics" && [regexp {^u_stats\.read_data\[} $instance]} {
        return stat_read
    }
    if {$start_kind in {macro statistics}} {
        return macro_read
    }
    if {$instance eq ""} {
        return [expr {$start_kind eq "register" ? "output" : "other"}]
    }
    if {[dict exists $::macro_names $instance] && [regexp $::write_pin_pattern $pin]} {
        return macro_write
    }
    if {$pin in {RESET_B SET_B}} {
        return reset
    }
    if {$pin in {SCD SCE}} {
        return scan
    }
    if {$pin eq "GATE"} {
        return gate_enable
    }
    foreach {class pattern} $::unit_classes {
        if {[regexp $pattern $instance]} {
            return $class
        }
    }
    if {$start_kind eq "register"} {
        if {$start_clock eq "clk_cfg" && $end_clock eq "clk_core"} {
            return cfg_core
        }
        if {$start_clock eq "clk_core" && $end_clock eq "clk_cfg"} {
            return core_cfg
        }
    }
    if {$start_kind eq "port"} {
        return input
    }
    return other
}

# Worst paths are taken per endpoint and group of startpoints. A group has one
# start kind and clock, so that no path can hide behind a worse one of
# another class at the same endpoint.
set read_memories $macros
if {[llength $stat_memory]} {
    set stat_name [get_full_name $stat_memory]
    set read_memories [lmap macro $macros {expr {[get_full_name $macro] eq $stat_name ? [continue] : $macro}}]
}
set start_groups [list macro "" $read_memories port "" [all_inputs]]
if {[llength $stat_memory]} {
    lappend start_groups statistics "" $stat_memory
}
foreach clock [all_clocks] {
    set registers {}
    foreach register [all_registers -clock $clock] {
        if {![dict exists $macro_names [get_full_name $register]]} {
            lappend registers $register
        }
    }
    if {[llength $registers]} {
        lappend start_groups register [get_name $clock] $registers
    }
}
set path_limit 1000000
set tolerance 1e-5

proc worst_per_endpoint {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count $::path_limit -endpoint_path_count 1]
    if {[llength $ends] >= $::path_limit} {
        error "$delay paths reach the query limit of $::path_limit"
    }
    return $ends
}

set delays [expr {$corner eq "slow" ? {max min} : {min}}]
set results [dict create]
foreach delay $delays {
    set worst [dict create]
    set endpoints [dict create]
    set caught [dict create]
    foreach {kind start_clock objects} $start_groups {
        foreach end [worst_per_endpoint $delay -from $objects] {
            set slack [get_property $end slack]
            set endpoint [get_full_name [get_property $end endpoint]]
            set class [path_class $kind $start_clock $endpoint [clock_name [get_property $end endpoint_clock]]]
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack [get_full_name [get_property $end startpoint]] $endpoint]
            }
            if {![dict exists $endpoints $class $endpoint] || $slack < [dict get $endpoints $class $endpoint]} {
                dict set endpoints $class $endpoint $slack
            }
            if {![dict exists $caught $endpoint] || $slack < [dict get $caught $endpoint]} {
                dict set caught $endpoint $slack
            }
        }
    }

    # Endpoints outside every class
    set missed 0
    foreach end [worst_per_endpoint $delay] {
        set endpoint [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $caught $endpoint] || [dict get $caught $endpoint] > $slack + $tolerance} {
            incr missed
            if {$missed <= 5} {
                fail [format "%s path %s -> %s (%+.3f ns) is in no class" $delay \
                    [get_full_name [get_property $end startpoint]] $endpoint $slack]
            }
        }
    }
    if {$missed} {
        fail "$missed $delay endpoints have their worst path outside every class"
    }

    # Worst of all classes
    set design_worst [worst_slack -$delay]
    set class_worst inf
    foreach {class label} $classes {
        if {[dict exists $worst $class]} {
            set class_worst [expr {min($class_worst, [lindex [dict get $worst $class] 0])}]
        } elseif {$class ni $optional_classes} {
            fail "no $delay path in class $label"
        }
    }
    if {abs($class_worst - $design_worst) > $tolerance} {
        fail [format "worst %s slack of the classes %+.6f ns, of the design %+.6f ns" $delay $class_worst $design_worst]
    }
    dict set results $delay [dict create worst $worst endpoints $endpoints class_worst $class_worst design_worst $design_worst]
}

# HOLD-FIX CELLS BY CLASS
# Each cell is followed forward to the register, memory and port pins that
# it feeds, through other cells up to the next register. Register data pins
# take the class of the worst hold path through the cell, which tells a
# crossing from a path inside one clock.
set hold_classes {
    macro_write "macro write pins"
    axi_output  "AXI outputs (s_axi_*)"
    cor_output  "cor_* outputs"
    scan_output "scan outputs (scan_out*), timed in shift mode only"
    other_port  "other ports"
    crossing    "clk_cfg and clk_core crossings"
    one_clock   "register to register in one clock"
    reset       "reset pins"
    unclocked   "no timed path in func mode"
    scan        "scan inputs only (SCD, SCE)"
    gate_enable "clock gate enables"
}
set hold_optional {scan_output other_port reset unclocked gate_enable}
# The functional constraints hold scan_out at 0 by scan_mode and give it no
# output delay, so cells that feed only scan_out have no late path in func
# mode: the shift mode's hold repair puts them there.
set hold_untimed {scan_output}
set hold_cells [get_cells -quiet ${hold_buffer_prefix}*]
if {![llength $hold_cells]} {
    fail "no cell named ${hold_buffer_prefix}*, so the hold repair's cells cannot be counted"
}

set cell_kind [dict create]
proc kind_of {cell} {
    set master [get_property $cell ref_name]
    if {![dict exists $::cell_kind $master]} {
        set lib_cell [get_property $cell liberty_cell]
        if {[get_property $lib_cell is_sequential] || [get_property $lib_cell is_memory]} {
            set kind register
        } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffer
        } else {
            set kind logic
        }
        dict set ::cell_kind $master $kind
    }
    dict get $::cell_kind $master
}

# Pins fed, and whether through a logic gate
set fed [dict create]
proc feeds {cell} {
    set name [get_full_name $cell]
    if {[dict exists $::fed $name]} {
        return [dict get $::fed $name]
    }
    set found [dict create]
    set through_logic 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {![llength $net] || $net eq "NULL"} continue
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            dict set found [get_full_name $port] 1
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set load_cell [get_cells -of_objects $load]
            switch [kind_of $load_cell] {
                register {
                    dict set found [get_full_name $load] 1
                }
                logic - buffer {
                    lassign [feeds $load_cell] pins logic
                    foreach pin $pins {
                        dict set found $pin 1
                    }
                    if {$logic || [kind_of $load_cell] eq "logic"} {
                        set through_logic 1
                    }
                }
            }
        }
    }
    set result [list [dict keys $found] $through_logic]
    dict set ::fed $name $result
    return $result
}

proc endpoint_class {endpoint through} {
    lassign [split_pin $endpoint] instance pin
    if {$instance eq ""} {
        if {[string match s_axi_* $endpoint]} {
            return axi_output
        }
        if {[string match cor_* $endpoint]} {
            return cor_output
        }
        if {[string match scan_out* $endpoint]} {
            return scan_output
        }
        return other_port
    }
    if {[dict exists $::macro_names $instance]} {
        if {[regexp $::write_pin_pattern $pin]} {
            return macro_write
        }
        return unknown
    }
    if {$pin in {SCD SCE}} {
        return scan
    }
    if {$pin eq "GATE"} {
        return gate_enable
    }
    if {$pin in {RESET_B SET_B}} {
        return reset
    }
    if {[get_property [get_pins $endpoint] is_clock]} {
        return unknown
    }
    if {![dict exists $through $endpoint]} {
        return unclocked
    }
    lassign [dict get $through $endpoint] start start_clock end_clock
    if {[string first / $start] < 0} {
        return other_port
    }
    if {$start_clock ne $end_clock} {
        return crossing
    }
    return one_clock
}

# Classes of the pins fed
set hold_count [dict create]
set hold_area [dict create]
foreach {class label} $hold_classes {
    dict set hold_count $class 0
    dict set hold_area $class 0.0
}
set hold_outputs [dict create]
set shared 0
set via_logic 0
set other_ports [dict create]
set hold_total 0.0
foreach cell $hold_cells {
    set name [get_full_name $cell]
    set area [cell_area [get_property $cell ref_name]]
    set hold_total [expr {$hold_total + $area}]
    lassign [feeds $cell] pins through_logic
    if {![llength $pins]} {
        fail "$name feeds no register, memory or port"
        continue
    }
    set through [dict create]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [worst_per_endpoint min -through $output] {
            dict set through [get_full_name [get_property $end endpoint]] [list \
                [get_full_name [get_property $end startpoint]] \
                [clock_name [get_property $end startpoint_clock]] \
                [clock_name [get_property $end endpoint_clock]]]
        }
    }
    set found {}
    foreach pin $pins {
        set class [endpoint_class $pin $through]
        if {$class eq "unknown"} {
            fail "$name feeds $pin, which no hold-fix class takes"
            continue
        }
        if {$class ni $found} {
            lappend found $class
        }
    }
    if {![llength $found]} continue
    if {[llength $found] > 1} {
        incr shared
    }
    incr via_logic $through_logic
    foreach {class label} $hold_classes {
        if {$class in $found} break
    }
    if {$class eq "other_port"} {
        foreach pin $pins {
            if {[string first / $pin] < 0} {
                dict set other_ports [regsub {\[[0-9]+\]$} $pin {[*]}] 1
            }
        }
    }
    dict incr hold_count $class
    dict set hold_area $class [expr {[dict get $hold_area $class] + $area}]
    dict lappend hold_outputs $class {*}[get_pins -of_objects $cell -filter "direction == output"]
}

# Setup that the hold-fix cells of each class leave, as the worst late path
# through any of them
set hold_setup [dict create]
dict for {class outputs} $hold_outputs {
    set worst ""
    foreach path [find_timing_paths -path_delay max -through $outputs -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq "" && $class in $hold_untimed} {
        dict set hold_setup $class untimed
        continue
    }
    if {$worst eq ""} {
        fail "no late path through the hold-fix cells of class $class"
        continue
    }
    dict set hold_setup $class $worst
}
foreach {class label} $hold_classes {
    if {![dict get $hold_count $class] && $class ni $hold_optional} {
        fail "no hold-fix cell in class $label"
    }
}

# REPORT
set report [open $report_path w]
puts $report "Worst paths by class at $corner"
puts $report "netlist $::env(NETLIST)"
puts $report "layout $::env(DEF)"
puts $report "parasitics $::env(SPEF)"
puts $report "constraints $sdc_path"
puts $report "write-back registers: u_coef.wb_* and u_coef.coef_\[ab\]_* ([dict get $unit_registers write_back] of them)"
if {[llength $stat_memory]} {
    puts $report "statistics read: u_stats.u_stat.u_macro/A_CLK to u_stats.read_data\[*\], two cycles for setup"
}
puts $report [format "endpoints counted under %+.3f ns" $threshold]

foreach delay $delays {
    set result [dict get $results $delay]
    puts $report ""
    puts $report [expr {$delay eq "max" ? "SETUP" : "HOLD"}]
    puts $report [format "%-24s %9s %6s %9s  %s" class endpoints under worst path]
    foreach {class label} $classes {
        if {![dict exists $result worst $class]} {
            puts $report [format "%-24s %9d %6s %9s" $label 0 - -]
            continue
        }
        set slacks [dict values [dict get $result endpoints $class]]
        set under 0
        foreach slack $slacks {
            incr under [expr {$slack < $threshold}]
        }
        lassign [dict get $result worst $class] slack startpoint endpoint
        set line [format "%-24s %9d %6d %+9.3f  %s -> %s" $label [llength $slacks] $under $slack $startpoint $endpoint]
        puts $report $line
    }
    set line [format "worst of all classes %+.3f ns, design %+.3f ns" [dict get $result class_worst] [dict get $result design_worst]]
    puts $report $line
    puts "Path classes $corner $delay: $line"
}

# Hold-fix table
set standard_cells [expr {[dict size $components] - [dict get $spacers fill] - [dict get $spacers decap] - [llength $macros]}]
puts $report ""
puts $report "HOLD-FIX CELLS"
puts $report [format "%-36s %6s %10s %7s %12s" class cells "area um2" "share %" "worst setup"]
foreach {class label} $hold_classes {
    set area [dict get $hold_area $class]
    set setup -
    if {[dict exists $hold_setup $class]} {
        set setup [dict get $hold_setup $class]
        if {[string is double -strict $setup]} {
            set setup [format %+.3f $setup]
        }
    }
    puts $report [format "%-36s %6d %10.1f %7.2f %12s" $label [dict get $hold_count $class] $area [expr {100.0 * $area / $standard_area}] $setup]
}
set line [format "%-36s %6d %10.1f %7.2f" total [llength $hold_cells] $hold_total [expr {100.0 * $hold_total / $standard_area}]]
puts $report $line
puts "Path classes $corner hold-fix: [string trim [regsub -all { +} $line { }]]"
puts $report [format "standard-cell area %.1f um2 in %d cells, without %d fill and %d decap cells and the %d memories" \
    $standard_area $standard_cells [dict get $spacers fill] [dict get $spacers decap] [llength $macros]]
puts $report "$shared cells feed pins of more than one class and are counted in the first listed"
puts $report "$via_logic cells reach some of their pins through logic gates"
puts $report "other ports fed: [expr {[dict size $other_ports] ? [join [dict keys $other_ports] {, }] : {none}}]"
puts $report "register data pins take the class of the worst hold path through the cell at this corner"
puts $report "worst setup: the worst late path through any hold-fix cell of the class at this corner; untimed: no late path in these constraints"
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

stop_on_failures
puts "Path classes $corner: pass"
