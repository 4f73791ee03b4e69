source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(IN_DB)
read_sdc $flow_sdc
source $rc_script
source tools/extraction.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
