source flow/open_corners.tcl
source flow/closure_procs.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# PATCH
# Writes to ID (index 0) and BLOCKS (index 7) answer SLVERR. The write
# response flop's next state gains one term:
#   D = D_release_1_1 | reg_write & (index == 0 | index == 7)
# The index test is a mux on address bit 2 between two decodes that the
# read path already has. The nets are those of the release-1.1 netlist, each
# checked against its driver before it is used.
set response_flop {u_axi.s_axi_bresp\[1\]$_DFFE_PN0P_}
set taps {
    index_low_zero  _001146_  {sg13g2_nor2_1 _043116_}
    index_seven     _001128_  {sg13g2_nor3_1 _043098_}
    address_bit_2   _000893_  {sg13g2_inv_1 _042864_}
    register_write  _000919_  {sg13g2_and2_1 _042890_}
    response_next   _001081_  {sg13g2_a21o_1 _043051_}
}
set patch {
    read_only_select mux2  {A0 index_low_zero A1 index_seven S address_bit_2 X eco_read_only_index}
    response_merge   aoi21 {A1 register_write A2 eco_read_only_index B1 response_next Y eco_response_next_n}
    response_invert  inv   {A eco_response_next_n Y eco_response_next}
}
set patch_layers Metal2-Metal3

set block [ord::get_db_block]
set flop [$block findInst $response_flop]
if {$flop eq "NULL"} {
    error "no write response flop $response_flop"
}
set tap_nets [dict create]
foreach {role name driver} $taps {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name for $role"
    }
    set source [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "[[[$iterm getInst] getMaster] getName] [[$iterm getInst] getName]" : [continue]}
    }]
    if {$source ne [list $driver]} {
        error "net $name ($role) is driven by $source, not $driver"
    }
    dict set tap_nets $role $net
}
if {[[[$flop findITerm D] getNet] getName] ne [[dict get $tap_nets response_next] getName]} {
    error "$response_flop/D is not on the response_next net"
}

# TIMING BEFORE
# Worst setup and hold at each corner into the response flop and through each
# tapped net, on release 1.1's own parasitics, for comparison with the patch.
proc worst_slack {delay corner args} {
    set slacks [lmap path [find_timing_paths -path_delay $delay -scene $corner {*}$args] {get_property $path slack}]
    if {[llength $slacks] == 0} {
        error "no $delay path at $corner for $args"
    }
    tcl::mathfunc::min {*}$slacks
}
proc patch_slacks {} {
    global corners response_flop taps
    set figures [dict create]
    foreach corner $corners {
        foreach delay {max min} {
            dict set figures "$response_flop/D" $corner $delay [worst_slack $delay $corner -to [get_pins $response_flop/D]]
            foreach {role name driver} $taps {
                dict set figures $name $corner $delay [worst_slack $delay $corner -through [get_nets $name]]
            }
        }
    }
    return $figures
}
foreach corner $corners {
    read_spef -corner $corner $::env(BASE_SPEF_STEM)_$corner.spef
}
set slacks_before [patch_slacks]

# SPARE GROUPS
# Free spares by group and kind, with their centres.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            return 0
        }
        set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength $drivers] != 1 || ![string match sg13g2_tie* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[a-z]+_[0-9]+_[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} continue
    if {[is_free $inst]} {
        dict lappend free $group,$kind $inst
    }
}

# CHOICE OF SPARES
# Each patch cell goes to one of the groups nearest the response flop. The
# choice takes the least total length from each new pin to the nearest pin
# of its net, by trying every combination.
set flop_centre [centre $flop]
set groups [lsort -unique [lmap key [dict keys $free] {lindex [split $key ,] 0}]]
set near {}
foreach group $groups {
    set members [concat {*}[lmap key [dict keys $free $group,*] {dict get $free $key}]]
    lappend near [list $group [distance [centre [lindex $members 0]] $flop_centre]]
}
set near [lrange [lsort -integer -index 1 $near] 0 5]
proc pin_points {net} {
    lmap iterm [$net getITerms] {centre [$iterm getInst]}
}
proc patch_length {placement} {
    global patch tap_nets flop_centre
    set nets [dict create]
    foreach {name kind pins} $patch {
        foreach {pin net} $pins {
            dict lappend nets $net [dict get $placement $name]
        }
    }
    dict lappend nets eco_response_next $flop_centre
    set total 0
    dict for {net points} $nets {
        set fixed [expr {[dict exists $tap_nets $net] ? [pin_points [dict get $tap_nets $net]] : {}}]
        foreach point $points {
            set others [concat $fixed [lsearch -all -inline -not -exact $points $point]]
            if {[llength $others] == 0} continue
            set total [expr {$total + [tcl::mathfunc::min {*}[lmap other $others {distance $point $other}]]}]
        }
    }
    return $total
}
set best {}
set names [lmap {name kind pins} $patch {set name}]
set kinds [lmap {name kind pins} $patch {set kind}]
set combinations {{}}
foreach kind $kinds {
    set grown {}
    foreach combination $combinations {
        foreach candidate $near {
            set group [lindex $candidate 0]
            set taken [llength [lsearch -all -exact $combination $group,$kind]]
            if {![dict exists $free $group,$kind] || $taken >= [llength [dict get $free $group,$kind]]} continue
            lappend grown [concat $combination [list $group,$kind]]
        }
    }
    set combinations $grown
}
foreach combination $combinations {
    set placement [dict create]
    set used [dict create]
    foreach name $names key $combination {
        set index [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
        dict set used $key [expr {$index + 1}]
        dict set placement $name [centre [lindex [dict get $free $key] $index]]
    }
    set length [patch_length $placement]
    if {$best eq "" || $length < [lindex $best 0]} {
        set best [list $length $combination]
    }
}
if {$best eq ""} {
    error "no free spares for the patch in the groups near the response flop"
}
set chosen [dict create]
set used [dict create]
foreach name $names key [lindex $best 1] {
    set index [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    dict set used $key [expr {$index + 1}]
    dict set chosen $name [lindex [dict get $free $key] $index]
}
puts [format "Patch wire estimate %.1f um over %d combinations of the groups %s" [ord::dbu_to_microns [lindex $best 0]] \
    [llength $combinations] [join [lmap candidate $near {lindex $candidate 0}] {, }]]

# CONNECTIONS
# The spares are dont_touch, which also bars their pins from being rewired,
# so the mark is taken off for the edit and put back after it.
global_route -start_incremental
set touched [dict create]
set spares_report [open $report_dir/eco_spares.rpt w]
puts $spares_report [format "%-18s %-32s %-16s %10s %10s %14s" cell spare master x_um y_um to_flop_um]
proc net_named {name} {
    global block tap_nets
    if {[dict exists $tap_nets $name]} {
        return [dict get $tap_nets $name]
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
foreach {name kind pins} $patch {
    set inst [dict get $chosen $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $iterm disconnect
        }
        set net [net_named $net_name]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    $inst setDoNotTouch 1
    lassign [centre $inst] x y
    puts $spares_report [format "%-18s %-32s %-16s %10.2f %10.2f %14.1f" $name [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [distance [list $x $y] $flop_centre]]]
}
set d_pin [$flop findITerm D]
$d_pin disconnect
$d_pin connect [net_named eco_response_next]
close $spares_report

# WIRES OF CHANGED NETS
# A net that lost a pin keeps no wire, since its old wire still reaches that
# pin. Nets that only gained a pin keep theirs and are extended.
set tapped [lmap net [dict values $tap_nets] {$net getName}]
set response_next [[dict get $tap_nets response_next] getName]
set rerouted {}
foreach net [dict values $touched] {
    if {[$net getName] in $tapped && [$net getName] ne $response_next} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    lappend rerouted [$net getName]
}
set_net_routing -layers $patch_layers [get_nets $rerouted]

# A tapped net keeps its wire and is extended, within the patch layers or up
# to the highest layer that it already uses, which the router would otherwise
# take as a reason to route it anew.
proc top_wire_level {wire} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set top 0
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    return $top
}
set tech [[ord::get_db] getTech]
lassign [split $patch_layers -] bottom_layer patch_top_layer
foreach name $tapped {
    if {$name in $rerouted} continue
    set net [$block findNet $name]
    set level [expr {max([[$tech findLayer $patch_top_layer] getRoutingLevel], [top_wire_level [$net getWire]])}]
    set_net_routing -layers $bottom_layer-[[$tech findRoutingLayer $level] getName] [get_nets $name]
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $report_dir/eco_spares_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $report_dir/eco_spares_antennas.rpt
global_connect

# TIMING OF THE PATCH
# Each corner with the patch's own extracted parasitics: the paths through
# every patch cell, and the worst of the nets that gained a load.
read_routed_parasitics $report_dir/eco_spares
foreach corner $corners {
    set report $report_dir/eco_spares_paths_$corner.rpt
    file delete $report
    foreach {name kind pins} $patch {
        set output [lindex [dict keys [dict filter $pins value eco_*]] end]
        set through [get_pins [[dict get $chosen $name] getName]/$output]
        foreach delay {max min} {
            report_checks -path_delay $delay -scene $corner -through $through \
                -fields {slew capacitance} -digits 3 -format full_clock_expanded >> $report
        }
    }
    foreach name $tapped {
        foreach delay {max min} {
            report_checks -path_delay $delay -scene $corner -through [get_nets $name] -digits 3 >> $report
        }
    }
}

set slacks_after [patch_slacks]
set report [open $report_dir/eco_spares_timing.rpt w]
puts $report [format "%-36s %-5s %11s %11s %11s %11s" path corner setup_before setup_after hold_before hold_after]
dict for {path by_corner} $slacks_after {
    dict for {corner after} $by_corner {
        set before [dict get $slacks_before $path $corner]
        puts $report [format "%-36s %-5s %11.3f %11.3f %11.3f %11.3f" $path $corner \
            [dict get $before max] [dict get $after max] [dict get $before min] [dict get $after min]]
    }
}
close $report

set spares_used [open [file rootname $::env(OUT_DEF)]_spares.txt w]
puts $spares_used [join [lmap inst [dict values $chosen] {$inst getName}] \n]
close $spares_used
set touched_list [open $report_dir/eco_spares_nets.txt w]
puts $touched_list [join [lsort [dict keys $touched]] \n]
close $touched_list
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
