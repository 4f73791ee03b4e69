source flow/closure_settings.tcl

# LIBRARIES BY CORNER
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/[dict get $corner_cells $corner].lib
    foreach master $macro_masters {
        read_liberty -corner $corner $macro_view_dir/${master}_[dict get $corner_macros $corner].lib
    }
}
set_thread_count $thread_count

read_db $::env(IN_DB)
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : $flow_sdc}]
source $rc_script
source tools/extraction.tcl

# VIA RESISTANCE
# The platform gives each cut a tenth of the technology LEF's resistance. The
# 150 MHz grade's estimates take the LEF's, as sign-off extracts.
if {$flow_grade == 150} {
    set lef [open $tech_lef]
    set cut 0
    set lef_vias {}
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^LAYER (\S+)} $line -> layer_name]} {
            set layer $layer_name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -fitted
            lappend lef_vias $layer $ohms
        }
    }
    close $lef
    puts "Via resistance from the technology LEF (ohm): $lef_vias"
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
