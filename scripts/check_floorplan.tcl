source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
if {[catch {read_def $::env(DEF)} message]} {
    puts "FAIL layout not read: $message"
    exit 1
}
set block [ord::get_db_block]
set failures {}

# Spares come in with detailed placement, so the stitched layout has none.
if {![info exists ::env(SPARES)] || $::env(SPARES) ni {placed none}} {
    error "SPARES must be placed or none"
}

proc fail {text} {
    lappend ::failures $text
}

proc microns {value} {
    ord::dbu_to_microns $value
}

# FLOW SETTINGS
# Each outline's starting utilization and, for the compact outlines, its die
# area limit, from the specification
set outline_limits {release-1.1 {0.53 {}} compact {0.65 2510000} stat1k {0.65 2360000}}
lassign [dict get $outline_limits $flow_outline] planned_utilization die_area_limit
if {$target_utilization != $planned_utilization} {
    fail "target utilization is $target_utilization, not $planned_utilization"
}
if {$die_aspect != 2.0} {
    fail "die aspect is $die_aspect, not 2"
}
foreach layers [list $signal_layers $clock_layers] {
    if {![regexp {^Metal[1-5]-Metal5$} $layers]} {
        fail "routing layers $layers do not end at Metal5 within Metal1 to Metal5"
    }
}
if {$routing_top_layer ne "Metal5"} {
    fail "top routing layer is $routing_top_layer"
}

# DIE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 2.0) > 0.01} {
    fail [format "die is %.1f x %.1f um, not 2:1 west to east" [microns [$die dx]] [microns [$die dy]]]
}
# Fill, decap, tap and end cells are left out by their LEF class.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [$master getType]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $cell_area $macro_area [expr {100 * $utilization}]]
# Repair and port buffers add a few points to the starting figure. The
# compact outlines' figure is a floor: their layouts never start below it.
set utilization_floor [expr {$compact_flow ? $target_utilization : $target_utilization - 0.02}]
if {$utilization < $utilization_floor || $utilization > $target_utilization + 0.07} {
    fail [format "utilization %.1f%% is not near %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
if {$die_area_limit ne "" && $die_area > $die_area_limit} {
    fail [format "die of %.0f um2 is over %.0f um2" $die_area $die_area_limit]
}

# TRACKS
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
        fail "no tracks on $layer_name"
        continue
    }
    set pitch_x [microns [lindex [$tracks getGridPatternX 0] 2]]
    set pitch_y [microns [lindex [$tracks getGridPatternY 0] 2]]
    if {abs($pitch_x - $track_pitch_x) > 1e-6 || abs($pitch_y - $track_pitch_y) > 1e-6} {
        fail "tracks on $layer_name are $pitch_x x $pitch_y um"
    }
}

# MACROS
# The stat1k outline has one statistics memory in place of four banks.
if {$flow_outline eq "stat1k"} {
    set macro_roles {u_stat u_coef_a u_coef_b u_snap_raw u_snap_cor}
} else {
    set macro_roles {u_stat0 u_stat1 u_stat2 u_stat3 u_coef_a u_coef_b u_snap_raw u_snap_cor}
}
set macros [dict create]
set other_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set matched 0
    foreach role $macro_roles {
        if {[regexp "(^|\[./\])${role}(\[./\]|\$)" [$inst getName]]} {
            dict set macros $role $inst
            set matched 1
        }
    }
    if {!$matched} {
        lappend other_macros [$inst getName]
    }
}
if {[dict size $macros] != [llength $macro_roles]} {
    fail "found macros [dict keys $macros], not all of [join $macro_roles {, }]"
}
if {[llength $other_macros]} {
    fail "macros [join $other_macros {, }] have no role on the $flow_outline outline"
}
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

proc near {a b tolerance} {
    expr {abs([microns $a] - [microns $b]) <= $tolerance}
}

# Role, orientation, and the corner or neighbour it must touch. On the
# stat1k outline the coefficient banks take the north corners and the
# statistics memory alone forms the spine, facing north.
if {$flow_outline eq "stat1k"} {
    set arrangement {
        u_coef_a   R0 {xMin core xMin  yMax core yMax}
        u_coef_b   R0 {xMax core xMax  yMax core yMax}
        u_stat     MX {}
        u_snap_raw MX {xMin core xMin  yMin core yMin}
        u_snap_cor MX {xMax core xMax  yMin core yMin}
    }
    set spine_ends {u_stat u_stat}
} else {
    set arrangement {
        u_stat2    R0 {xMin core xMin  yMax core yMax}
        u_stat3    R0 {xMax core xMax  yMax core yMax}
        u_stat0    MX {}
        u_stat1    MX {xMin u_stat0 xMax  yMin u_stat0 yMin}
        u_coef_a   R0 {xMin u_stat0 xMin  yMax u_stat0 yMin}
        u_coef_b   R0 {xMin u_stat1 xMin  yMax u_stat1 yMin}
        u_snap_raw MX {xMin core xMin  yMin core yMin}
        u_snap_cor MX {xMax core xMax  yMin core yMin}
    }
    set spine_ends {u_stat0 u_stat1}
}
foreach {role orientation touches} $arrangement {
    if {![dict exists $macros $role]} continue
    set inst [dict get $macros $role]
    if {[$inst getOrient] ne $orientation} {
        fail "$role is [$inst getOrient], not $orientation"
    }
    foreach {side other other_side} $touches {
        # Spine neighbours stand macro_spacing apart, since abutting memories
        # break the well and Metal2 spacing rules.
        if {$other eq "core"} {
            if {![near [[$inst getBBox] $side] [$core $other_side] $row_height]} {
                fail "$role $side is not at core $other_side"
            }
            continue
        }
        set gap [expr {abs([microns [[$inst getBBox] $side]] - [microns [[[dict get $macros $other] getBBox] $other_side]])}]
        set expected [expr {$side eq $other_side ? 0.0 : $macro_spacing}]
        if {$gap < $expected - 0.001 || $gap > $expected + $row_height} {
            fail [format "%s %s stands %.2f um from %s %s, not %.2f um" $role $side $gap $other $other_side $expected]
        }
    }
}
lassign $spine_ends spine_west_role spine_east_role
if {[dict exists $macros $spine_west_role] && [dict exists $macros $spine_east_role]} {
    set spine_west [expr {[microns [[[dict get $macros $spine_west_role] getBBox] xMin]] - [microns [$core xMin]]}]
    set spine_east [expr {[microns [$core xMax]] - [microns [[[dict get $macros $spine_east_role] getBBox] xMax]]}]
    if {abs($spine_west - $spine_east) > 2 * $site_width} {
        fail [format "spine is off centre: %.2f um west, %.2f um east" $spine_west $spine_east]
    }
}

# The stat1k outline sets its datapath band, which the row grid rounds up.
if {$flow_outline eq "stat1k" && [dict exists $macros u_stat] && [dict exists $macros u_snap_raw]} {
    set datapath_band [expr {[microns [[[dict get $macros u_stat] getBBox] yMin]]
        - [microns [[[dict get $macros u_snap_raw] getBBox] yMax]] - 2 * $macro_halo}]
    if {$datapath_band < $stat1k_datapath_band - 0.001 || $datapath_band > $stat1k_datapath_band + $row_height} {
        fail [format "datapath band is %.2f um, not %.2f um rounded up to a row" $datapath_band $stat1k_datapath_band]
    }
}

# KEEP-OUTS
set halo [ord::microns_to_dbu $macro_halo]
foreach role [dict keys $macros] {
    set box [[dict get $macros $role] getBBox]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            fail "row [$row getName] enters the keep-out of $role"
            break
        }
    }
}

# PINS BY EDGE
set edge_patterns {
    west  {adc_* clk_core rst_core_n}
    east  {cor_*}
    north {s_axi_* temp_bin* clk_cfg rst_cfg_n}
    south {scan_* clk_scan}
}
# Side pins lie level with the datapath band or the spine ends. The 150 MHz
# grade keeps release 1.1's pins on a lower spine, so its topmost side pins
# stand level with the spine ends' rows. North pins lie between the north
# corner memories.
if {$flow_outline eq "stat1k"} {
    lassign {u_stat u_stat u_coef_a u_coef_b} spine_low_role spine_high_role north_west_role north_east_role
} else {
    lassign {u_coef_a u_stat0 u_stat2 u_stat3} spine_low_role spine_high_role north_west_role north_east_role
}
set band_low [expr {[[[dict get $macros u_snap_raw] getBBox] yMax] + $halo}]
set band_high [expr {[[[dict get $macros $spine_low_role] getBBox] yMin] - $halo}]
set spine_top [[[dict get $macros $spine_high_role] getBBox] yMax]
set stretch [dict create \
    west  [list y $band_low $spine_top] \
    east  [list y $band_low $spine_top] \
    north [list x [[[dict get $macros $north_west_role] getBBox] xMax] [[[dict get $macros $north_east_role] getBBox] xMin]] \
    south [list x [[[dict get $macros u_snap_raw] getBBox] xMax] [[[dict get $macros u_snap_cor] getBBox] xMin]]]
set edge_positions [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "TopMetal2"} {
                    fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
        : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    set expected ""
    dict for {edge patterns} $edge_patterns {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $edge
            }
        }
    }
    if {$side ne $expected} {
        fail "pin $name is on the $side edge, not $expected"
        continue
    }
    lassign [dict get $stretch $side] axis low high
    set position [expr {$axis eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {$position < $low || $position > $high} {
        fail "pin $name lies outside its stretch of the $side edge"
    }
    dict lappend edge_positions $side [list $name $position]
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {![regexp {^Metal[1-5]$} [[$shape getTechLayer] getName]]} {
                fail "pin $name is on [[$shape getTechLayer] getName]"
            }
        }
    }
}

# PIN ORDER
# Along each edge, the signal pins stand in the order of release 1.1's table.
set table [open $release_pin_table]
set release_edges [dict create]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y
    set edge ""
    dict for {candidate patterns} $edge_patterns {
        foreach pattern $patterns {
            if {$edge eq "" && [string match $pattern $name]} {
                set edge $candidate
            }
        }
    }
    dict lappend release_edges $edge [list $name [expr {$edge in {west east} ? $y : $x}]]
}
close $table
dict for {edge pins} $release_edges {
    set expected [lmap pin [lsort -real -index 1 $pins] {lindex $pin 0}]
    set found [expr {[dict exists $edge_positions $edge] ? [lmap pin [lsort -integer -index 1 [dict get $edge_positions $edge]] {lindex $pin 0}] : {}}]
    if {$found ne $expected} {
        set index 0
        while {[lindex $found $index] eq [lindex $expected $index]} {
            incr index
        }
        fail "pins of the $edge edge leave release 1.1's order at position $index: [lindex $found $index] where [lindex $expected $index] stands"
    }
}

# SIGNAL WIRES
# A via counts by its upper layer.
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    incr routed_nets
    set layers {}
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            lappend layers [[[$decoder getTechVia] getTopLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            lappend layers [[[$decoder getVia] getTopLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
            lappend layers [[$decoder getLayer] getName]
        }
    }
    foreach layer [lsort -unique $layers] {
        if {![regexp {^Metal[1-5]$} $layer]} {
            fail "net [$net getName] is routed on $layer"
        }
    }
}
puts "Routed signal nets: $routed_nets"

# SCAN CHAINS
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set next "NULL"
        foreach pin {CLK A0 A} {
            if {[[$driver getInst] findITerm $pin] ne "NULL"} {
                set next [[[$driver getInst] findITerm $pin] getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

# Scan inputs and output ports reached from a net through buffers, inverters,
# delay cells and the chain-end gates.
proc chain_sinks {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "A" && ([regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match scan_out_gate_* [$inst getName]])} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

set scan_masters [dict values $scan_swap]
set on_chain [dict create]
for {set index 0} {$index < 8} {incr index} {
    set expected_root [expr {$index in $scan_core_chains ? "clk_core" : "clk_cfg"}]
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $index has no input"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            set loads [lmap iterm [$net getITerms] {string cat [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]}]
            fail "chain $index breaks after $length flops: [llength $sinks] successors of net [$net getName] ([join $loads {, }])"
            break
        }
        lassign [lindex $sinks 0] kind target
        if {$kind eq "port"} {
            if {$target ne "scan_out\[$index\]"} {
                fail "chain $index ends on $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $on_chain $name]} {
            fail "flop $name is on chains [dict get $on_chain $name] and $index"
            break
        }
        dict set on_chain $name $index
        set root [clock_root $target]
        if {$root ne $expected_root} {
            fail "chain $index ($expected_root) holds $name clocked from '$root'"
        }
        incr length
        set last $name
        set net [[$target findITerm Q] getNet]
    }
    if {$last ne "" && [regexp $scan_no_end $last]} {
        fail "chain $index ends on the synchronizer stage $last"
    }
    puts "Chain $index: $length flops on $expected_root"
}
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]] || [string match spare* [$inst getName]]} continue
    if {[$master getName] in $scan_masters} {
        if {![dict exists $on_chain [$inst getName]]} {
            fail "scan flop [$inst getName] is on no chain"
        }
    } else {
        lappend plain [$inst getName]
    }
}
if {[llength $plain] != 2 || [llength [lsearch -all -regexp $plain $scan_exclude]] != 2} {
    fail "flops off the chains are [join $plain {, }], not the first stages of the two synchronizers"
}

# SPARES
# Every group of spares holds the same cells, so a group that differs has
# lost or gained one. Each band holds every kind.
set spare_kinds {
    nand2 {^sg13g2_nand2_}
    nor2  {^sg13g2_nor2_}
    inv   {^sg13g2_inv_}
    buf   {^sg13g2_buf_}
    mux2  {^sg13g2_mux2_}
    aoi21 {^sg13g2_a21oi_}
    flop  {^sg13g2_dfrbpq?_}
    tie   {^sg13g2_tie(lo|hi)$}
}
set spare_share_range {0.5 1.0}

proc kind_of {inst} {
    foreach {kind pattern} $::spare_kinds {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            return $kind
        }
    }
    return ""
}

set spares [lmap inst [$block getInsts] {
    expr {[string match spare* [$inst getName]] ? $inst : [continue]}
}]

# Spares that a metal-only ECO has connected are named in SPARES_USED. They
# stay in their groups, with every pin connected and their output loaded.
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : {}}]
foreach name $spares_used {
    if {[lsearch -exact [lmap inst $spares {$inst getName}] $name] < 0} {
        fail "used spare $name is not in the layout"
    }
}
if {$::env(SPARES) eq "none"} {
    if {[llength $spares]} {
        fail "[llength $spares] spares are placed before detailed placement"
    }
} else {
    # The stat1k outline's control band reaches down beside the one spine
    # memory to the datapath band.
    set control_low [expr {$flow_outline eq "stat1k" ? $band_high : $spine_top + $halo}]
    set bands [list \
        datapath [list $band_low $band_high] \
        control [list $control_low [expr {[[[dict get $macros $north_west_role] getBBox] yMin] - $halo}]]]
    set groups [dict create]
    set kind_count [dict create]
    set band_kinds [dict create datapath {} control {}]
    set spare_area 0.0
    foreach inst $spares {
        set name [$inst getName]
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        set kind [kind_of $inst]
        if {$kind eq ""} {
            fail "spare $name is a [$master getName], which is no spare kind"
            continue
        }
        dict incr kind_count $kind
        if {![regexp {^(spare_[a-z]+_[0-9]+_[0-9]+)_} $name -> group]} {
            fail "spare $name belongs to no group"
            continue
        }
        dict lappend groups $group $kind

        set box [$inst getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set band ""
        dict for {candidate range} $bands {
            if {[lindex $range 0] <= $centre && $centre <= [lindex $range 1]} {
                set band $candidate
            }
        }
        if {$band eq ""} {
            fail [format "spare %s at y %.2f um lies in neither band" $name [microns $centre]]
        } else {
            dict lappend band_kinds $band $kind
        }

        if {$name in $spares_used} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL"} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    fail "used spare pin $name/[[$iterm getMTerm] getName] is open"
                } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                    fail "used spare output $name/[[$iterm getMTerm] getName] drives nothing"
                }
            }
            continue
        }

        # Ties drive spare inputs only. Other spares have every input on a
        # tie cell, the flop's clock on a functional tree, and no load.
        foreach iterm [$inst getITerms] {
            set pin $name/[[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net eq "NULL"} continue
                foreach other [$net getITerms] {
                    if {$other eq $iterm} continue
                    if {$kind ne "tie" || ![string match spare* [[$other getInst] getName]]} {
                        fail "spare output $pin drives [[$other getInst] getName]/[[$other getMTerm] getName]"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    fail "spare output $pin drives a port"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "spare input $pin is open"
                } elseif {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
                    if {[clock_root $inst] ni {clk_core clk_cfg}} {
                        fail "spare flop $name is clocked from '[clock_root $inst]'"
                    }
                } else {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL" || [kind_of [$driver getInst]] ne "tie"} {
                        fail "spare input $pin is not tied"
                    }
                }
            }
        }
    }

    set shapes [dict create]
    dict for {group kinds} $groups {
        dict lappend shapes [lsort $kinds] $group
    }
    set usual [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap {kinds members} $shapes {list $kinds [llength $members]}]]] 0]
    dict for {kinds members} $shapes {
        if {$kinds ne $usual} {
            foreach group $members {
                fail "spare group $group holds [join $kinds {, }], unlike the others"
            }
        }
    }
    foreach {kind pattern} $spare_kinds {
        dict for {band kinds} $band_kinds {
            if {$kind ni $kinds} {
                fail "no spare $kind in the $band band"
            }
        }
    }

    set share [expr {100 * $spare_area / $cell_area}]
    if {[llength $spares_used]} {
        puts "Spares connected by the ECO: [join $spares_used {, }]"
    }
    puts [format "Spares: %d cells in %d groups (%d in the datapath band, %d in the control band), %s, %.0f um2, %.2f%% of standard-cell area" \
        [llength $spares] [dict size $groups] [llength [dict get $band_kinds datapath]] [llength [dict get $band_kinds control]] \
        [join [lmap {kind count} $kind_count {string cat "$kind $count"}] {, }] $spare_area $share]
    lassign $spare_share_range low high
    if {$share < $low || $share > $high} {
        fail [format "spares take %.2f%% of standard-cell area, outside %.1f%% to %.1f%%" $share $low $high]
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $::env(DEF)"
    exit 1
}
puts "check_floorplan: pass on $::env(DEF)"
