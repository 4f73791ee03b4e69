source flow/open_stage.tcl

# PORT BUFFERS
buffer_ports

# WRITE-BACK REGION
# The coefficient write-back reads coef_a_q and coef_b_q at the south-facing
# pins of the coefficient banks. In the first 150 MHz runs the placer put its
# registers north of the spine, so its paths detoured round a spine end
# behind a single weak cell. The 150 MHz grade keeps the write-back registers
# in a band under the coefficient banks, and only their registered inputs
# from the estimator cross the spine. The registers at the banks' pins join
# them, since the band is closed to every other cell, and so do the clock
# gates of those registers. On the stat1k outline the banks stand apart in
# the north corners, and the band lies under each of them.
if {$flow_grade == 150} {
    set coef_a [[$block findInst u_coef.u_coef_a.u_macro] getBBox]
    set coef_b [[$block findInst u_coef.u_coef_b.u_macro] getBBox]
    set region_top [expr {[$coef_a yMin] - [ord::microns_to_dbu $macro_halo]}]
    set region [odb::dbRegion_create $block write_back]
    $region setRegionType INCLUSIVE
    set region_bottom [expr {$region_top - [ord::microns_to_dbu $write_back_depth]}]
    if {$flow_outline eq "stat1k"} {
        odb::dbBox_create $region [$coef_a xMin] $region_bottom [$coef_a xMax] $region_top
        odb::dbBox_create $region [$coef_b xMin] $region_bottom [$coef_b xMax] $region_top
    } else {
        odb::dbBox_create $region [$coef_a xMin] $region_bottom [$coef_b xMax] $region_top
    }
    set group [odb::dbGroup_create $region write_back]
    foreach inst [$block getInsts] {
        foreach pattern $write_back_cells {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                break
            }
        }
    }
    puts "Write-back region: [llength [$group getInsts]] cells"
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_tns
report_wns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
