source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# DISPLAY
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Reset" visible false
gui::set_display_controls "Nets/Tie off" visible false
gui::set_display_controls "Nets/Scan" visible false

# CHANGED NETS AND CELLS
# The nets that the ECO routed and the cells it connected are highlighted,
# and the picture covers them with a margin.
set names [split [string trim [read [open $::env(ECO_NETS)]]] \n]
set spares [split [string trim [read [open $::env(ECO_SPARES)]]] \n]
set xs {}
set ys {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in $::env(DEF)"
    }
    gui::highlight_net $name [expr {[string match spare_* $name] ? 3 : 0}]
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
}
proc label_below {inst text anchor} {
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {$anchor eq "right center" ? [$box xMax] : ([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[$box yMin] - 3000}]]
    gui::add_label $x $y $text $anchor white 14
}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name in $::env(DEF)"
    }
    gui::highlight_inst $name 1
}
label_below [$block findInst [lindex $spares 0]] [regsub {_[a-z0-9]+_[0-9]+$} [lindex $spares 0] {}] center
set flop [$block findInst $::env(ECO_FLOP)]
if {$flop eq "NULL"} {
    error "no flop $::env(ECO_FLOP) in $::env(DEF)"
}
gui::highlight_inst [$flop getName] 2
label_below $flop [regsub -all {\\|\$.*$} [$flop getName] {}] "right center"
set margin [ord::microns_to_dbu 15.0]
set area [list \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$xs] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::min {*}$ys] - $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] + $margin}]] \
    [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]]
file delete $::env(IMAGE)
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
    error "no picture written to $::env(IMAGE)"
}
puts "ECO area [join $area { }] um"
