# SPEED GRADE
# 133 builds the layout of release 1.1, 150 the 150 MHz grade, whose settings
# differ where a stage below says so.
set flow_grade $::env(FLOW_GRADE)
if {$flow_grade ni {133 150}} {
    error "FLOW_GRADE is $flow_grade, not 133 or 150"
}

# OUTLINE
# release-1.1 is the outline of releases 1.1 to 1.4. compact is the outline of
# the compact derivative of the 150 MHz grade, which builds with the grade's
# settings elsewhere. stat1k is the outline of the statistics-memory
# derivative, the compact derivative with one 1024 x 64 statistics memory,
# which builds with the compact derivative's clock and closure settings.
set flow_outline $::env(FLOW_OUTLINE)
if {$flow_outline ni {release-1.1 compact stat1k}} {
    error "FLOW_OUTLINE is $flow_outline, not release-1.1, compact or stat1k"
}
if {$flow_outline ne "release-1.1" && $flow_grade != 150} {
    error "the $flow_outline outline is laid out at the 150 MHz grade only"
}
set compact_flow [expr {$flow_outline in {compact stat1k}}]
# clk_scan's branches hang from its port, and the cfg tree's delay stands in
# front of the cfg mux, on the compact outlines and at the 150 MHz grade,
# where the split buffer and that delay took clk_scan's insertion past 2.7 ns.
set scan_clock_direct [expr {$compact_flow || $flow_grade == 150}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
if {$flow_outline eq "stat1k"} {
    set macro_masters [linsert $macro_masters 0 RM_IHPSG13_1P_1024x64_c2_bm_bist]
}
# The memories' Liberty states the A_DOUT load limit as 6.4e-14 in a library
# counted in pF, so repairs would buffer every read bit. The flow reads copies
# in the build folder with the limit at 0.064 pF, the end of the delay tables.
set macro_view_dir [expr {[info exists ::env(MACRO_VIEW_DIR)] ? $::env(MACRO_VIEW_DIR) : "build/views"}]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
    lappend slow_libs $macro_view_dir/${master}_slow_1p08V_125C.lib
}
set rc_script $platform_dir/setRC.tcl
set site CoreSite
set design_top delaware_tsc
set flow_sdc constraints/flow.sdc
set thread_count 8

# A clock gate without a test enable would stop the chains behind it in shift.
# The bus keeper and the larger plain flop stay barred as in the kit's own flow.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# FLOORPLAN
set die_aspect 2.0
if {$flow_outline eq "release-1.1"} {
    # The die height that gave 53% for the RTL frozen at 582e631; later RTL
    # changes keep this outline.
    set target_utilization 0.53
    set die_height 1239.84
    set die_width [expr {$die_aspect * $die_height}]
} elseif {$flow_outline eq "compact"} {
    # 295 rows and 4,646 sites, which give the grade's cells after scan and
    # the macros 65.4% of the core on a die under 2.51 mm2
    set target_utilization 0.65
    set die_height 1115.10
    set die_width 2230.08
} else {
    # 284 rows and 4,473 sites, which give the derivative's cells after scan
    # and its five macros 65% or more of the core on a die under 2.36 mm2
    set target_utilization 0.65
    set die_height 1073.52
    set die_width 2147.04
}
# Margins are whole numbers of site widths and track pitches in x and of rows
# in y, so that rows and tracks start in step at the core corner.
set core_margin_x 16.8
set core_margin_y 18.9
set macro_halo 20.0
# The memories' wells and Metal2 reach within 0.05 um of their edges, so the
# spine macros stand 4.8 um apart (ten sites) to meet NW.b1 and M2.b.
set macro_spacing 4.8
# The 150 MHz grade overflowed the global route in the control band, so its
# band is taller and its datapath band lower. The compact outline's control
# band is five rows taller again, for the statistics nets that cross it.
set control_band [expr {$flow_outline eq "compact" ? 193.9 : [dict get {133 135.0 150 175.0} $flow_grade]}]
# The stat1k outline sets its datapath band, between the halos of the
# snapshot buffers and of the statistics memory, and gives the rest of the
# height under the coefficient banks to the control band.
set stat1k_datapath_band 188.0
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set routing_top_layer Metal5
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# PINS
# On release 1.1's outline every signal pin stands where release 1.1 has it.
set release_pin_table eco/release-1.1.pins
set pin_edge_clearance 10.0
# The compact outline maps release 1.1's pins from these stretches of its
# edges (um): side pins over the datapath band between its halos, north pins
# between u_stat2 and u_stat3, south pins between the snapshot buffers, and
# keeps adjacent pins at least this many tracks apart, as release 1.1 does.
set release_pin_stretches {west {157.68 661.56} east {157.68 661.56} north {801.28 1678.08} south {613.28 1678.08}}
set release_pin_pitch 2

# SCAN
# The first stage of each reset-state synchronizer stays a plain flop and off
# the chains, and no chain ends on the first stage of any synchronizer, so that
# no scan path starts or ends on an input that can go metastable.
set scan_exclude {_state_sync\.stages\\?\[0\\?\]}
set scan_no_end {_sync\.stages\\?\[0\\?\]}
set scan_swap {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_core_chains {0 1 2 3 4 5}
set scan_cfg_chains {6 7}

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 1.8
set macro_strap_pitch 9.0

# PLACEMENT
set place_density 0.62
set place_seed 1
# The 150 MHz grade keeps the write-back registers, with the registers at the
# coefficient banks' pins and the clock gates of those, in a band this deep
# under those banks.
set write_back_cells {u_coef.wb_* u_coef.coef_a_* u_coef.coef_b_* u_coef.u_coef_?_read_gate.* u_coef.u_coef_?_write_gate.*}
set write_back_depth 60.0

# REPORTS
set report_path_count 20
