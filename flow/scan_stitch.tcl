source flow/open_stage.tcl
set db [ord::get_db]

# CLOCK ROOT OF A FLOP
# Walks back from the clock pin through buffers, clock gates and the clock
# muxes (functional input) to the clock port.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set source [$driver getInst]
        set next ""
        foreach pin {CLK A0 A} {
            set iterm [$source findITerm $pin]
            if {$iterm ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# SCAN FLOPS BY TREE
set scan_masters [dict values $scan_swap]
set trees [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set root [clock_root $inst]
    if {![dict exists $trees $root]} {
        error "scan flop [$inst getName] is clocked from '$root', not from a functional clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend trees $root [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ORDER BY LOCATION
# Each tree is cut into vertical strips of equal flop count, one a chain. A
# chain climbs the west half of its strip and comes back down the east half,
# row band by row band, so both ends lie near the scan pins on the south edge.
set band_height 20.0
proc order_strip {flops} {
    global band_height
    set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $band_height)}]
        if {$x < $middle} {
            set key [list 0 $band [expr {$band % 2 ? -$x : $x}]]
        } else {
            set key [list 1 [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
        }
        lappend keyed [list {*}$key $inst]
    }
    set ordered [lsort -real -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lmap entry $ordered {lindex $entry 3}
}

set chains [dict create]
foreach {root indices} [list clk_core $scan_core_chains clk_cfg $scan_cfg_chains] {
    set flops [lsort -real -index 1 [dict get $trees $root]]
    set count [llength $indices]
    set total [llength $flops]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set chain [order_strip [lrange $flops $first $last]]
        while {[regexp $scan_no_end [[lindex $chain end] getName]]} {
            set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        }
        dict set chains [lindex $indices $strip] $chain
    }
}

# STITCHING
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set buffer_master [$db findMaster sg13g2_buf_2]
set gate_master [$db findMaster sg13g2_and2_1]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_port"]
        $bterm connect $net
    }
    return $net
}

proc place_near {inst bterm} {
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
}

# Removes tie cells and buffers that drive nothing, such as the constant that
# held a chain output before stitching.
proc sweep_dangling {} {
    global block
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
                continue
            }
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
}

dict for {index flops} [lsort -stride 2 -integer -index 0 $chains] {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan port scan_in\[$index\] or scan_out\[$index\] is missing"
    }

    # Chain input behind its own port buffer, kept out of the repairs
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [port_net "scan_in\[$index\]"]
    set link [odb::dbNet_create $block "scan_link_${index}_0"]
    [$buffer findITerm X] connect $link
    place_near $buffer $in_port
    $buffer setDoNotTouch 1

    set position 0
    foreach inst $flops {
        [$inst findITerm SCD] connect $link
        set link [[$inst findITerm Q] getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_${index}_[incr position]"]
            [$inst findITerm Q] connect $link
        }
    }

    # Chain output, held at 0 outside scan mode, behind a port buffer
    set out_net [port_net "scan_out\[$index\]"]
    set old_driver [$out_net getFirstOutput]
    if {$old_driver ne "NULL"} {
        $old_driver disconnect
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $link
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated
    place_near $gate $out_port
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $out_net
    place_near $buffer $out_port
    $buffer setDoNotTouch 1
}
sweep_dangling

# SCAN ENABLE AND CHAIN ENDS
estimate_parasitics -placement
repair_design

# CHAIN RECORD
set record [open $::env(OUT_CHAINS) w]
puts $record [format "%-6s %-9s %6s  %s" chain clock flops "first .. last"]
dict for {index flops} [lsort -stride 2 -integer -index 0 $chains] {
    set root [expr {$index in $scan_core_chains ? "clk_core" : "clk_cfg"}]
    puts $record [format "%-6d %-9s %6d  %s .. %s" $index $root [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $record

global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
