source flow/closure_settings.tcl
set corner $::env(CORNER)

# ONE CORNER ALONE
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the level above.
read_liberty $platform_dir/lib/[dict get $corner_cells $corner].lib
foreach master $macro_masters {
    read_liberty $macro_view_dir/${master}_[dict get $corner_macros $corner].lib
}
set_thread_count $thread_count
read_db $::env(IN_DB)

# The views' constraints have no driving cells, since a driver's delay would
# be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)

if {[info exists ::env(OUT_LIBERTY)]} {
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(OUT_LIBERTY)
}
if {[info exists ::env(OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
if {[info exists ::env(OUT_SDC)]} {
    write_sdc $::env(OUT_SDC)
}
