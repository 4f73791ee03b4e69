set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
file mkdir $out_dir $out_dir/reports

# LIBRARIES
# The first Liberty file sets the units, so the macros' views come last.
read_liberty $env(STDCELL_LIB_SLOW)
foreach view $env(MACRO_LIBS_SLOW) {
    read_liberty $view
}
read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
foreach abstract $env(MACRO_LEFS) {
    read_lef $abstract
}
set_thread_count $env(SYNTH_THREADS)

# CELL CHOICE
# Scan flops are swapped in after the floorplan and delay cells are kept for
# hold repair, so synthesis maps to plain cells only.
set_dont_use $env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay as written and never hold their complement, so the netlist
# pairs register by register with the RTL in the equivalence check.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# The constraints take the clock period from CORE_PERIOD_NS, and a line of
# them that cannot run is only a warning here.
if {![info exists env(CORE_PERIOD_NS)]} {
    error "CORE_PERIOD_NS is not set"
}
read_rtl -top $env(DESIGN_TOP) $rtl_files
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# REPORTS
report_results > $out_dir/reports/results.rpt
report_design_area > $out_dir/reports/area.rpt
report_cell_usage -flat > $out_dir/reports/cells.rpt
report_checks -path_count 20 > $out_dir/reports/paths.rpt
report_memories > $out_dir/reports/memories.rpt

write_netlist -flat $out_dir/$env(DESIGN_TOP).v
