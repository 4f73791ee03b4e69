# SPARE SET
# One group of these cells stands at every point of a grid over the datapath
# band and the control band. Gates and ties are dont_touch. The flop is left
# free, because a dont_touch sink stops the clock tree builder.
set spare_gates {
    nand2 sg13g2_nand2_1
    nand2 sg13g2_nand2_1
    nor2  sg13g2_nor2_1
    nor2  sg13g2_nor2_1
    inv   sg13g2_inv_1
    inv   sg13g2_inv_1
    buf   sg13g2_buf_2
    mux2  sg13g2_mux2_1
    aoi21 sg13g2_a21oi_1
}
set spare_flop sg13g2_dfrbpq_1
set spare_tie sg13g2_tielo
set spare_pitch 190.0
set spare_tie_fanout 8

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $macro_halo]

# BANDS FROM THE MACRO ROWS
# The north row touches the core's top edge and the south row its bottom
# edge; the other macros form the spine between the two bands. On the stat1k
# outline the spine is the statistics memory alone, and the control band
# reaches down beside it to the datapath band.
set north_bottom [$core yMax]
set south_top [$core yMin]
set spine_bottom [$core yMax]
set spine_top [$core yMin]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north_edges {}
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$box yMax] > [$core yMax] - $row_height} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
        lappend north_edges [$box xMin] [$box xMax]
    } elseif {[$box yMin] < [$core yMin] + $row_height} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
        set spine_top [expr {max($spine_top, [$box yMax])}]
    }
}
if {$spine_top <= $spine_bottom || [llength $north_edges] != 4} {
    error "expected two north macros and a spine between the north and south rows"
}
set north_edges [lsort -integer $north_edges]
set north_gap [lrange $north_edges 1 2]
set control_bottom [expr {$flow_outline eq "stat1k" ? $spine_bottom - $halo : $spine_top + $halo}]
set bands [list \
    datapath [list [expr {$south_top + $halo}] [expr {$spine_bottom - $halo}]] \
    control  [list $control_bottom [expr {$north_bottom - $halo}]]]

# A grid point inside a macro or its halo takes no group; only the stat1k
# outline's control band reaches over a macro.
proc clear_of_macros {x y} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box llx lly urx ury
        if {$llx <= $x && $x < $urx && $lly <= $y && $y < $ury} {
            return ""
        }
    }
    return $y
}

# CLOCK ROOTS
# Spare flops hang on the net behind each clock mux, where the tree starts.
proc clock_root_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "A0"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    error "no clock mux behind port $port"
}
set core_clock [clock_root_net clk_core]
set config_clock [clock_root_net clk_cfg]

# TIES
# A tie cell drives at most the Liberty fanout limit, so a group takes a new
# one whenever the last is full. Its net must not share the cell's name,
# because a netlist reader rejects a cell and a wire of one name.
proc tie_input {iterm prefix} {
    global block db spare_tie spare_tie_fanout tie_net tie_loads tie_count spare_cells
    if {$tie_loads >= $spare_tie_fanout} {
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${prefix}_tie_$tie_count]
        set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_count]
        [$tie getFirstOutput] connect $tie_net
        lappend spare_cells $tie
        incr tie_count
        set tie_loads 0
    }
    $iterm connect $tie_net
    incr tie_loads
}

# GROUPS
set core_width [expr {[$core xMax] - [$core xMin]}]
set columns [expr {max(1, round([ord::dbu_to_microns $core_width] / $spare_pitch))}]
set spare_gate_cells {}
set spare_flops {}
# The datapath band holds most of the cells, so it takes at least two rows
# of groups, as every outline's datapath band but stat1k's would anyway.
foreach {band range} $bands {
    lassign $range band_low band_high
    set band_rows [expr {max(1, round([ord::dbu_to_microns [expr {$band_high - $band_low}]] / $spare_pitch))}]
    if {$band eq "datapath"} {
        set band_rows [expr {max(2, $band_rows)}]
    }
    for {set row_index 0} {$row_index < $band_rows} {incr row_index} {
        set band_y [expr {$band_low + ($row_index + 0.5) * ($band_high - $band_low) / $band_rows}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
            set y [clear_of_macros $x $band_y]
            if {$y eq ""} {
                continue
            }
            set row ""
            foreach candidate [$block getRows] {
                set box [$candidate getBBox]
                if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
                    set row $candidate
                    break
                }
            }
            if {$row eq ""} {
                error [format "no row at %.1f %.1f um for the %s spares" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $band]
            }
            set prefix spare_${band}_${row_index}_$column
            set spare_cells {}
            set tie_count 0
            set tie_loads $spare_tie_fanout

            set numbers [dict create]
            foreach {kind master_name} $spare_gates {
                dict incr numbers $kind
                set number [expr {[dict get $numbers $kind] - 1}]
                set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$number]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        tie_input $iterm $prefix
                    }
                }
                lappend spare_cells $inst
            }

            # Flops in the control band under the north gap, where the
            # configuration logic sits at its pins, take clk_cfg.
            set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${prefix}_flop_0]
            tie_input [$flop findITerm D] $prefix
            tie_input [$flop findITerm RESET_B] $prefix
            set under_gap [expr {[lindex $north_gap 0] < $x && $x < [lindex $north_gap 1]}]
            set clock [expr {$band eq "control" && $under_gap ? $config_clock : $core_clock}]
            [$flop findITerm CLK] connect $clock
            lappend spare_flops $flop
            lappend spare_cells $flop

            # Side by side along the row, then legalized with the rest
            set site_width [[$row getSite] getWidth]
            set row_box [$row getBBox]
            set x [expr {[$row_box xMin] + int(($x - [$row_box xMin]) / $site_width) * $site_width}]
            foreach inst $spare_cells {
                $inst setLocation $x [$row_box yMin]
                $inst setOrient [$row getOrient]
                $inst setPlacementStatus PLACED
                set x [expr {$x + [[$inst getMaster] getWidth]}]
                if {$inst ne $flop} {
                    lappend spare_gate_cells [$inst getName]
                }
            }
        }
    }
}
set_dont_touch [get_cells $spare_gate_cells]

# SUMMARY
set spare_area 0.0
foreach name [concat $spare_gate_cells [lmap flop $spare_flops {$flop getName}]] {
    set master [[$block findInst $name] getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Spares: %d groups, %d cells with their ties, %.0f um2" \
    [llength $spare_flops] [expr {[llength $spare_gate_cells] + [llength $spare_flops]}] $spare_area]
