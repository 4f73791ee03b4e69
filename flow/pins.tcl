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

# RELEASE 1.1 POSITIONS
# Pin placement follows the netlist, so the 150 MHz grade takes each signal
# pin's layer, centre and size from the table of the release-1.1 layout.
if {$flow_grade == 150} {
    set table [open $release_pin_table]
    set placed 0
    foreach line [split [read $table] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $table
    if {$placed != [llength [concat {*}[dict values $edge_ports]]]} {
        error "$release_pin_table places $placed pins, the netlist has [llength [concat {*}[dict values $edge_ports]]]"
    }
} else {
    # EDGE STRETCHES
    # Sample ports sit level with the datapath band, configuration ports in the
    # north gap between the statistics banks, scan ports in the south gap.
    set south_top [macro_edge [dict get $macros u_snap_raw] yMax]
    set spine_bottom [macro_edge [dict get $macros u_coef_a] yMin]
    set band_low [expr {$south_top + $macro_halo + $pin_edge_clearance}]
    set band_high [expr {$spine_bottom - $macro_halo - $pin_edge_clearance}]
    set north_low [expr {[macro_edge [dict get $macros u_stat2] xMax] + $pin_edge_clearance}]
    set north_high [expr {[macro_edge [dict get $macros u_stat3] xMin] - $pin_edge_clearance}]
    set south_low [expr {[macro_edge [dict get $macros u_snap_raw] xMax] + $pin_edge_clearance}]
    set south_high [expr {[macro_edge [dict get $macros u_snap_cor] xMin] - $pin_edge_clearance}]

    set_io_pin_constraint -pin_names [dict get $edge_ports west] -region left:$band_low-$band_high
    set_io_pin_constraint -pin_names [dict get $edge_ports east] -region right:$band_low-$band_high
    set_io_pin_constraint -pin_names [dict get $edge_ports north] -region top:$north_low-$north_high
    set_io_pin_constraint -pin_names [dict get $edge_ports south] -region bottom:$south_low-$south_high

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
