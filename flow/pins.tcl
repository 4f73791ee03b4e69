set block [ord::get_db_block]

# PORT GROUPS BY EDGE
set edge_patterns {
    west  {adc_* clk_core rst_core_n}
    east  {cor_*}
    north {s_axi_* temp_bin* clk_cfg rst_cfg_n}
    south {scan_* clk_scan}
}
set edge_ports [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found 0
    dict for {edge patterns} $edge_patterns {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict lappend edge_ports $edge $name
                set found 1
                break
            }
        }
        if {$found} break
    }
    if {!$found} {
        error "port $name belongs to no edge"
    }
}

# RELEASE 1.1 TABLE
# Each signal pin's layer, centre and size in the release-1.1 layout
set table [open $release_pin_table]
set release_pins [dict create]
foreach line [split [read $table] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line name layer x y width height
    dict set release_pins $name [list $layer $x $y $width $height]
}
close $table
set port_count [llength [concat {*}[dict values $edge_ports]]]
if {[dict size $release_pins] != $port_count} {
    error "$release_pin_table lists [dict size $release_pins] pins, the netlist has $port_count"
}

# RELEASE 1.1 POSITIONS
# Pin placement follows the netlist, so on the release-1.1 outline each
# signal pin takes its layer, centre and size from the table of the
# release-1.1 layout.
if {$flow_outline eq "release-1.1"} {
    dict for {name pin} $release_pins {
        lassign $pin layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    }
} elseif {$compact_flow} {
    # COMPACT OUTLINES
    # Each edge keeps release 1.1's pins in their order. A pin's position
    # along its edge is mapped linearly from release 1.1's stretch of that
    # edge onto the same stretch of this floorplan: side pins over the
    # datapath band between its halos, north pins between the north corner
    # memories (u_stat2 and u_stat3, or on the stat1k outline the
    # coefficient banks), south pins between the snapshot buffers. Each
    # centre is then put on a routing track, at least release_pin_pitch
    # tracks after the pin before it; a pin pushed past the stretch's end
    # pushes its neighbours back.
    set die [$block getDieArea]
    set die_urx [ord::dbu_to_microns [$die xMax]]
    set die_ury [ord::dbu_to_microns [$die yMax]]
    set band_low [expr {[macro_edge [dict get $macros u_snap_raw] yMax] + $macro_halo}]
    set spine_role [expr {$flow_outline eq "stat1k" ? "u_stat" : "u_coef_a"}]
    set band_high [expr {[macro_edge [dict get $macros $spine_role] yMin] - $macro_halo}]
    if {$flow_outline eq "stat1k"} {
        set north_low [macro_edge [dict get $macros u_coef_a] xMax]
        set north_high [macro_edge [dict get $macros u_coef_b] xMin]
    } else {
        set north_low [macro_edge [dict get $macros u_stat2] xMax]
        set north_high [macro_edge [dict get $macros u_stat3] xMin]
    }
    set new_stretches [dict create \
        west [list $band_low $band_high] east [list $band_low $band_high] \
        north [list $north_low $north_high] \
        south [list [macro_edge [dict get $macros u_snap_raw] xMax] [macro_edge [dict get $macros u_snap_cor] xMin]]]
    set placed 0
    dict for {edge names} $edge_ports {
        set vertical [expr {$edge in {west east}}]
        set pitch [expr {$vertical ? $track_pitch_y : $track_pitch_x}]
        set step [expr {$release_pin_pitch * $pitch}]
        lassign [dict get $release_pin_stretches $edge] old_low old_high
        lassign [dict get $new_stretches $edge] new_low new_high
        set low [expr {ceil(($new_low + $pin_edge_clearance) / $pitch) * $pitch}]
        set high [expr {floor(($new_high - $pin_edge_clearance) / $pitch) * $pitch}]
        set order {}
        foreach name $names {
            lassign [dict get $release_pins $name] layer x y
            set old [expr {$vertical ? $y : $x}]
            if {$old < $old_low || $old > $old_high} {
                error "release 1.1 pin $name lies outside its $edge stretch"
            }
            lappend order [list $name $old]
        }
        set order [lsort -real -index 1 $order]
        set positions {}
        set previous -1e9
        foreach entry $order {
            set mapped [expr {$new_low + ([lindex $entry 1] - $old_low) * ($new_high - $new_low) / ($old_high - $old_low)}]
            set position [expr {max(round($mapped / $pitch) * $pitch, $previous + $step, $low)}]
            lappend positions $position
            set previous $position
        }
        for {set i [expr {[llength $positions] - 1}]} {$i >= 0} {incr i -1} {
            set limit [expr {$i == [llength $positions] - 1 ? $high : [lindex $positions [expr {$i + 1}]] - $step}]
            if {[lindex $positions $i] > $limit + 1e-6} {
                lset positions $i $limit
            }
        }
        if {[lindex $positions 0] < $low - 1e-6} {
            error "the $edge stretch is too short for [llength $positions] pins"
        }
        foreach entry $order position $positions {
            set name [lindex $entry 0]
            lassign [dict get $release_pins $name] layer x y width height
            switch $edge {
                west  { set location [list [expr {$width / 2}] $position] }
                east  { set location [list [expr {$die_urx - $width / 2}] $position] }
                south { set location [list $position [expr {$height / 2}]] }
                north { set location [list $position [expr {$die_ury - $height / 2}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
            incr placed
        }
    }
    if {$placed != $port_count} {
        error "placed $placed pins, the netlist has $port_count"
    }
}
