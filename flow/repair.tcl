source flow/open_corners.tcl
source flow/closure_procs.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# HOLD REPAIR
repair_hold_named -hold_margin $hold_margin

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
write_timing_reports $::env(REPORT_DIR) repair

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
