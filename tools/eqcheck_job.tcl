lassign $argv work_dir netlist stages top cell_lib macro_libs wall
set cell_lib [file normalize $cell_lib]
set macro_libs [lmap lib $macro_libs {file normalize $lib}]
set rtl_files [lrange $argv 7 end]

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
file mkdir $work_dir/in
set work_dir [file normalize [file dirname [file normalize $work_dir/in]]]
set in_dir $work_dir/in
set scan_outputs scan_out

# REFERENCE
set libs [list --lib $cell_lib]
foreach lib $macro_libs {
    lappend libs --lib $lib
}
exec gatesyn ref --top $top {*}$libs --remove-port $scan_outputs \
    --findings $in_dir/ref.findings -o $in_dir/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# CANDIDATE WITHOUT THE SCAN OUTPUTS
set source [open $netlist]
set text [read $source]
close $source
set header_start [string first "module $top" $text]
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]
regexp {\((.*)\)} $header -> port_list
set ports [lmap port [split $port_list ,] {string trim $port}]
set kept [lsearch -all -inline -not -exact $ports $scan_outputs]
if {[llength $kept] != [llength $ports] - 1} {
    error "port $scan_outputs not found in the header of $netlist"
}
set header "module $top ([join $kept {, }]);"
set text [string replace $text $header_start $header_end $header]
if {![regsub -line "^\\s*output\\s+(\\\[\[^\]\]*\\\]\\s*)?$scan_outputs\\s*;" $text "  wire \\1$scan_outputs;" text]} {
    error "declaration of $scan_outputs not found in $netlist"
}
set candidate [open $in_dir/net.v w]
puts -nonewline $candidate $text
close $candidate

# HINTS
file delete -force $in_dir/stages
file copy $stages $in_dir/stages

# JOB
# Both functional clocks are compared, so the glitch and crossing guard is off.
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib [list $cell_lib {*}$macro_libs] {string cat '$lib'}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_core', 'clk_cfg', 'clk_scan'\]"
puts $job "constants: {scan_en: 0, scan_mode: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
puts $job "threads: 8"
puts $job "budget_wall_s: $wall"
close $job

# RUN
# Only exit 0 is a pass; 2 (no answer) fails like any other code.
cd $work_dir
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    set status [lindex [dict get $options -errorcode] end]
    puts stderr "equivalence check failed (exit $status)"
    exit [expr {$status eq "" ? 1 : $status}]
}
