source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

# DISPLAY
# The supply nets go altogether, rails and Metal5 straps with the TopMetal
# grid, because at this scale they cover every cell below them.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
if {!$::env(SHOW_ROUTING)} {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}

# MACROS
set block [ord::get_db_block]
set label_size [expr {max(7, $::env(IMAGE_WIDTH) / 100)}]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    gui::highlight_inst [$inst getName] 7
    gui::add_label $x $y [$inst getName] center white $label_size
    incr macro_count
}
if {$macro_count == 0} {
    error "no macro found in $::env(DEF)"
}

# IMAGE
# The die is drawn with a margin of a fortieth of its width on every side,
# so that the pin markers outside its edge stay in the picture.
set die [$block getDieArea]
set margin [expr {[$die dx] / 40}]
set area {}
foreach {edge sign} {xMin -1 yMin -1 xMax 1 yMax 1} {
    lappend area [ord::dbu_to_microns [expr {[$die $edge] + $sign * $margin}]]
}
file delete $::env(IMAGE)
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
    error "no picture written to $::env(IMAGE)"
}
