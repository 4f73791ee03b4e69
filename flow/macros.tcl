set block [ord::get_db_block]

# MACROS BY MASTER AND NAME
if {$flow_outline eq "stat1k"} {
    set macro_roles {u_stat u_coef_a u_coef_b u_snap_raw u_snap_cor}
} else {
    set macro_roles {u_stat0 u_stat1 u_stat2 u_stat3 u_coef_a u_coef_b u_snap_raw u_snap_cor}
}
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
        continue
    }
    foreach role $macro_roles {
        if {[regexp "(^|\[./\])${role}(\[./\]|\$)" [$inst getName]]} {
            dict set macros $role $inst
        }
    }
}
foreach role $macro_roles {
    if {![dict exists $macros $role]} {
        error "no macro instance found for $role"
    }
}

# CORE GEOMETRY
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

proc macro_edge {inst side} {
    ord::dbu_to_microns [[$inst getBBox] $side]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Corners are snapped down onto the site and row grid of the core.
proc place_on_grid {inst x y orientation} {
    global core_llx core_lly site_width row_height
    set x [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_lly + floor(($y - $core_lly) / $row_height + 1e-6) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

if {$flow_outline eq "stat1k"} {
    # NORTH ROW
    # Coefficient banks A and B sit in the north corners with their pins
    # facing south, leaving the gap between them for the configuration pins.
    lassign [macro_size [dict get $macros u_coef_a]] coef_width coef_height
    lassign [macro_size [dict get $macros u_snap_raw]] raw_width raw_height
    place_on_grid [dict get $macros u_coef_a] $core_llx [expr {$core_ury - $coef_height}] R0
    place_on_grid [dict get $macros u_coef_b] [expr {$core_urx - $coef_width}] [expr {$core_ury - $coef_height}] R0
    set north_gap [expr {[macro_edge [dict get $macros u_coef_b] xMin] - [macro_edge [dict get $macros u_coef_a] xMax]}]

    # SPINE
    # The statistics memory alone forms the spine, centred over the datapath
    # band, with its pins facing north into the control band, where the
    # bridge reads it and the write data arrive from the estimator. Its ends
    # leave 664 um on each side for the nets between the bands.
    lassign [macro_size [dict get $macros u_stat]] stat_width stat_height
    set spine_gap [expr {($core_width - $stat_width) / 2}]
    set stat_y [expr {$core_lly + $raw_height + 2 * $macro_halo + $stat1k_datapath_band}]
    set stat_y [expr {$core_lly + ceil(($stat_y - $core_lly) / $row_height - 1e-6) * $row_height}]
    place_on_grid [dict get $macros u_stat] [expr {$core_llx + $spine_gap}] $stat_y MX
    set spine_bottom [macro_edge [dict get $macros u_stat] yMin]
    set north_band [expr {[macro_edge [dict get $macros u_coef_a] yMin] - [macro_edge [dict get $macros u_stat] yMax] - 2 * $macro_halo}]
} else {
    # NORTH ROW
    # Statistics banks 2 and 3 sit in the north corners with their pins facing
    # south, leaving the gap between them for the configuration pins.
    lassign [macro_size [dict get $macros u_stat2]] stat_width stat_height
    place_on_grid [dict get $macros u_stat2] $core_llx [expr {$core_ury - $stat_height}] R0
    place_on_grid [dict get $macros u_stat3] [expr {$core_urx - $stat_width}] [expr {$core_ury - $stat_height}] R0
    set north_gap [expr {$core_width - 2 * $stat_width}]

    # SPINE
    # Statistics banks 0 and 1 face north over the control band, coefficient banks
    # A and B face south over the datapath band, back to back, centred in x.
    lassign [macro_size [dict get $macros u_coef_a]] coef_width coef_height
    set spine_width [expr {2 * $coef_width + $macro_spacing}]
    set spine_gap [expr {($core_width - $spine_width) / 2}]
    set spine_x [expr {$core_llx + $spine_gap}]
    set spine_top [expr {$core_ury - $stat_height - 2 * $macro_halo - $control_band}]
    set stat_y [expr {$spine_top - $stat_height}]
    place_on_grid [dict get $macros u_stat0] $spine_x $stat_y MX
    set stat1_x [expr {$core_llx + ceil(([macro_edge [dict get $macros u_stat0] xMax] + $macro_spacing - $core_llx) / $site_width - 1e-6) * $site_width}]
    place_on_grid [dict get $macros u_stat1] $stat1_x $stat_y MX

    # The coefficient banks stand the spacing below the statistics banks, off the
    # row grid, because the halo around them removes the rows there anyway.
    set coef_y [expr {[macro_edge [dict get $macros u_stat0] yMin] - $macro_spacing - $coef_height}]
    foreach role {u_coef_a u_coef_b} partner {u_stat0 u_stat1} {
        set x [macro_edge [dict get $macros $partner] xMin]
        place_macro -macro_name [[dict get $macros $role] getName] -location [list $x $coef_y] -orientation R0 -exact
        [dict get $macros $role] setPlacementStatus FIRM
    }
    set spine_bottom $coef_y
}

# SOUTH ROW
# The snapshot buffers sit in the south corners with their pins facing north,
# leaving the gap between them for the scan pins.
lassign [macro_size [dict get $macros u_snap_raw]] raw_width raw_height
lassign [macro_size [dict get $macros u_snap_cor]] cor_width cor_height
place_on_grid [dict get $macros u_snap_raw] $core_llx $core_lly MX
place_on_grid [dict get $macros u_snap_cor] [expr {$core_urx - $cor_width}] $core_lly MX
set south_gap [expr {$core_width - $raw_width - $cor_width}]

set datapath_band [expr {$spine_bottom - $core_lly - $raw_height - 2 * $macro_halo}]
set macro_summary [format "north gap %.2f um, spine ends %.2f um, south gap %.2f um, datapath band %.2f um" \
    $north_gap $spine_gap $south_gap $datapath_band]
if {$flow_outline eq "stat1k"} {
    set spine_east [expr {$core_urx - [macro_edge [dict get $macros u_stat] xMax]}]
    append macro_summary [format ", east spine end %.2f um, control band %.2f um" $spine_east $north_band]
}
puts "Macros: $macro_summary"

# SPINE GAPS
# The gaps between the spine memories only keep their wells and Metal2 apart.
# They are closed to routing below Metal5, as the memories are, because a
# 4.8 um channel through the spine draws north-south nets into it, and the
# global router then detours them far around the spine ends. The stat1k
# spine is one memory and has no gap.
set tech [ord::get_db_tech]
set coef_a_box [[dict get $macros u_coef_a] getBBox]
if {$flow_outline eq "stat1k"} {
    set spine_gaps {}
} else {
    set stat0_box [[dict get $macros u_stat0] getBBox]
    set stat1_box [[dict get $macros u_stat1] getBBox]
    set spine_gaps [list \
        [list [$stat0_box xMax] [$coef_a_box yMin] [$stat1_box xMin] [$stat0_box yMax]] \
        [list [$stat0_box xMin] [$coef_a_box yMax] [$stat1_box xMax] [$stat0_box yMin]]]
}
foreach layer_name {Metal1 Metal2 Metal3 Metal4} {
    set layer [$tech findLayer $layer_name]
    foreach gap $spine_gaps {
        odb::dbObstruction_create $block $layer {*}$gap
    }
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
