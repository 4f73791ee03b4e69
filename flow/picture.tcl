source flow/settings.tcl
read_lef $tech_lef
read_lef $stdcell_lef
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(DEF)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
