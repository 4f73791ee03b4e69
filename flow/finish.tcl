source flow/open_corners.tcl
source flow/closure_procs.tcl
set report_dir $::env(REPORT_DIR)
set final_dir $::env(FINAL_DIR)
file mkdir $report_dir $final_dir

# CHECKS
check_placement
check_antennas -report_file $report_dir/final_antennas.rpt
global_connect

# FINAL DATABASE
write_db $final_dir/$design_top.odb
write_def $final_dir/$design_top.def
write_verilog -remove_cells $filler_cells $final_dir/$design_top.v

# PARASITICS BY CORNER
# Extraction follows the DEF, because it drops the router's patches.
read_routed_parasitics $final_dir/$design_top

# REPORTS
write_timing_reports $report_dir final
write_clock_report $report_dir/final_clocks.rpt
