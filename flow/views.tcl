source flow/closure_settings.tcl
set corner $::env(CORNER)

# ONE CORNER ALONE
# With several corners loaded, every view would get the slow corner's
# clock-to-output, which hides hold at the level above.
read_liberty $platform_dir/lib/[dict get $corner_cells $corner].lib
foreach master $macro_masters {
    read_liberty $macro_view_dir/${master}_[dict get $corner_macros $corner].lib
}
read_db $::env(IN_DB)

# TIMING MODEL
# The views' constraints have no driving cells, since a driver's delay would
# be counted into every arc of the model.
if {[info exists ::env(OUT_LIBERTY)]} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(SPEF)
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $::env(OUT_LIBERTY)
}

# ABSTRACT
# The abstract writer obstructs every occupied layer whole, which would close
# TopMetal1 and TopMetal2 to the chip. Above the signal layers the whole-block
# obstruction is replaced by the supply straps that are not pins, so the chip
# can route across the block between them.
if {[info exists ::env(OUT_LEF)]} {
    set lef_path $::env(OUT_LEF)
    write_abstract_lef -bloat_occupied_layers $lef_path.whole

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $routing_top_layer] getRoutingLevel]
    set grid_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend grid_layers [$layer getName]
        }
    }

    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set straps [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer_name [[$box getTechLayer] getName]
                if {$layer_name ni $grid_layers} continue
                set shape [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$shape in $pin_boxes} continue
                dict lappend straps $layer_name [lrange $shape 1 end]
            }
        }
    }

    set handle [open $lef_path.whole]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set in_obs 0
    set skip 0
    set replaced {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            dict for {layer_name boxes} $straps {
                lappend kept "    LAYER $layer_name ;"
                foreach box [lsort -integer -index 0 $boxes] {
                    lappend kept [format "     RECT  %s %s %s %s ;" {*}[lmap value $box {ord::dbu_to_microns $value}]]
                }
            }
            set in_obs 0
            set skip 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
            set skip [expr {$layer_name in $grid_layers}]
            if {$skip} {
                lappend replaced $layer_name
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    foreach layer_name $grid_layers {
        if {$layer_name ni $replaced} {
            error "abstract: no whole-block obstruction on $layer_name to replace"
        }
    }
    set handle [open $lef_path w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    file delete $lef_path.whole
    dict for {layer_name boxes} $straps {
        puts "abstract: $layer_name obstructed by [llength $boxes] supply straps"
    }
}
