source flow/open_stage.tcl

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
