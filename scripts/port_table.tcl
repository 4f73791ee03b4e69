set figure_dir $::env(PORT_DIR)
set corners $::env(CORNERS)
set output_path $::env(OUT)

set corner_titles {
    slow {Slow corner (1.08 V, 125 C)}
    typ  {Typical corner (1.20 V, 25 C)}
    fast {Fast corner (1.32 V, -40 C, memories at -55 C)}
}

# ROWS OF EACH TABLE
# kind, group, figure, ports, and whether the worst port has the highest or
# the lowest value
set rows {
    setup       adc      {Setup time}                 {adc_valid, adc_data}       max
    hold        adc      {Hold time}                  {adc_valid, adc_data}       max
    setup       cfg      {Setup time}                 {s_axi_* inputs, temp_bin}  max
    hold        cfg      {Hold time}                  {s_axi_* inputs, temp_bin}  max
    output_max  cor      {Clock to output, latest}    {cor_valid, cor_data}       max
    output_min  cor      {Clock to output, earliest}  {cor_valid, cor_data}       min
    output_max  axi      {Clock to output, latest}    {s_axi_* outputs}           max
    output_min  axi      {Clock to output, earliest}  {s_axi_* outputs}           min
    insertion_min clk_core {Insertion, earliest sink} clk_core                    min
    insertion_max clk_core {Insertion, latest sink}   clk_core                    max
    insertion_min clk_cfg  {Insertion, earliest sink} clk_cfg                     min
    insertion_max clk_cfg  {Insertion, latest sink}   clk_cfg                     max
}

proc read_figures {path} {
    if {![file readable $path]} {
        error "no port figures at $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set figures [dict create]
    foreach line [split $text \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
            error "unparsed line in $path: '$line'"
        }
        lassign $line kind group port value
        if {[dict exists $figures $kind $group $port]} {
            error "$path gives $kind of $port twice"
        }
        dict set figures $kind $group $port $value
    }
    if {![dict size $figures]} {
        error "$path holds no figures"
    }
    return $figures
}

proc ports_of {figures kind group path} {
    if {![dict exists $figures $kind $group]} {
        error "$path has no $kind figures for $group"
    }
    return [lsort [dict keys [dict get $figures $kind $group]]]
}

proc cell {value port group {form %.3f}} {
    # A difference that rounds to zero is shown without a sign.
    if {abs($value) < 0.0005} {
        set value 0.0
        set form %.3f
    }
    if {$port eq $group} {
        return [format $form $value]
    }
    format "$form (%s)" $value $port
}

set lines {}
lappend lines $::env(TITLE)
lappend lines [string repeat ~ [string length $::env(TITLE)]]
lappend lines ""
lappend lines "Figures from commit $::env(COMMIT), final layout $::env(LAYOUT_NAME) (SHA-256 $::env(LAYOUT_HASH)),"
lappend lines "build folder $::env(BUILD_DIR). Times are in ns."
lappend lines ""
set rtl_changes [string trim $::env(RTL_CHANGES)]
if {$rtl_changes ne ""} {
    lappend lines "The layout was synthesized from RTL that differs from this checkout in"
    lappend lines "[join $rtl_changes {, }]."
    lappend lines ""
}

set crossing_rows {}
foreach corner $corners {
    set model_path $figure_dir/model_$corner.txt
    set flat_path $figure_dir/flat_$corner.txt
    set model [read_figures $model_path]
    set flat [read_figures $flat_path]

    lappend lines ".. list-table:: [dict get $corner_titles $corner]"
    lappend lines "   :header-rows: 1"
    lappend lines ""
    lappend lines "   * - Figure"
    lappend lines "     - Ports"
    lappend lines "     - Model, worst port"
    lappend lines "     - Flat block, worst port"
    lappend lines "     - Difference"
    lappend lines "     - Largest difference at one port"
    set listed 0
    foreach {kind group title ports pick} $rows {
        set model_ports [ports_of $model $kind $group $model_path]
        set flat_ports [ports_of $flat $kind $group $flat_path]
        if {$model_ports ne $flat_ports} {
            error "$kind of $group: the model and the flat block give figures for different ports"
        }
        set ranked {}
        set largest {}
        foreach port $model_ports {
            set model_value [dict get $model $kind $group $port]
            set flat_value [dict get $flat $kind $group $port]
            lappend ranked [list $port $model_value $flat_value]
            set gap [expr {$model_value - $flat_value}]
            if {![llength $largest] || abs($gap) > abs([lindex $largest 1])} {
                set largest [list $port $gap]
            }
        }
        set order [expr {$pick eq "max" ? "-decreasing" : "-increasing"}]
        set model_worst [lindex [lsort -real $order -index 1 $ranked] 0]
        set flat_worst [lindex [lsort -real $order -index 2 $ranked] 0]
        lappend lines "   * - $title"
        lappend lines "     - $ports"
        lappend lines "     - [cell [lindex $model_worst 1] [lindex $model_worst 0] $group]"
        lappend lines "     - [cell [lindex $flat_worst 2] [lindex $flat_worst 0] $group]"
        lappend lines "     - [cell [expr {[lindex $model_worst 1] - [lindex $flat_worst 2]}] $group $group %+.3f]"
        lappend lines "     - [cell [lindex $largest 1] [lindex $largest 0] $group %+.3f]"
        incr listed [llength $model_ports]
        dict unset model $kind $group
        dict unset flat $kind $group
    }
    set crossing_row "   * - [dict get $corner_titles $corner]"
    foreach {launch capture} {clk_core clk_cfg clk_cfg clk_core} {
        foreach kind {crossing_setup crossing_hold} {
            if {![dict exists $flat $kind $launch $capture]} {
                error "$flat_path has no $kind figure from $launch to $capture"
            }
            append crossing_row "\n     - [format %.3f [dict get $flat $kind $launch $capture]]"
            dict unset flat $kind $launch
        }
    }
    lappend crossing_rows $crossing_row
    foreach {figures path} [list $model $model_path $flat $flat_path] {
        dict for {kind groups} $figures {
            if {[dict size $groups]} {
                error "$path holds $kind figures of [dict keys $groups], which no row shows"
            }
        }
    }
    lappend lines ""
    puts "$corner: $listed port figures"
}

lappend lines ".. list-table:: Worst slack between the domains in the flat block"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - Corner"
lappend lines "     - clk_core to clk_cfg, setup"
lappend lines "     - clk_core to clk_cfg, hold"
lappend lines "     - clk_cfg to clk_core, setup"
lappend lines "     - clk_cfg to clk_core, hold"
lappend lines {*}$crossing_rows
lappend lines ""

set handle [open $output_path w]
puts -nonewline $handle [join $lines \n]
close $handle
puts "wrote $output_path"
