source flow/open_stage.tcl

# SCAN ENABLE NET
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# FLOP SWAP
set db [ord::get_db]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master_name]} {
        continue
    }
    if {[regexp $scan_exclude [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }
    # The scan twin has two pins more, so the flop is rebuilt under its own
    # name with the same connections.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}__swapped"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}

# Nothing outside the swap table may hold state, or it would stay off the
# chains unseen.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl[hl])} $master_name] && $master_name ni [dict values $scan_swap]
        && [$inst getName] ni $kept} {
        error "flop [$inst getName] ($master_name) has no scan twin"
    }
}
if {[llength $kept] != 2} {
    error "expected the first stages of two synchronizers off the chains, found: $kept"
}
puts "Scan: $swapped flops swapped, kept plain: [join $kept {, }]"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
