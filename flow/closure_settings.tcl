source flow/settings.tcl

# CORNERS
# Setup is judged at slow and hold at every corner, so the stages after
# placement load all three. The memories' fast view is characterized at -55 C.
set corners {slow typ fast}
set corner_cells {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
set corner_macros {
    slow slow_1p08V_125C
    typ  typ_1p20V_25C
    fast fast_1p32V_m55C
}

# The kit's extraction rules are nominal. Its other rule sets lie about 12%
# either side, which the slow and fast parasitics take on.
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# CLOCK TREE
# Liberty allows a fanout of 8, and the tree's leaves are held to it too.
set cts_cluster_size 8
set cts_max_skew 0.25
set clock_buffer sg13g2_buf_8
set cts_cluster_buffer sg13g2_buf_4
set scan_split_offset 20.0
# Clock branches are matched to this much at the slow corner.
set clock_balance_tolerance 0.03
# A clock net with this many registers or fewer may be left without a tree.
set small_clock_sinks 10

# REPAIR
# The memories' write hold is long and their pins sit at the end of short
# paths, so hold is repaired with a margin.
set setup_margin 0.05
set hold_margin 0.1
set hold_buffer_prefix hold_fix_
set eco_hold_margin 0.05
# Sign-off extracts routed nets a little above the flow's own extraction: one
# buffer of the 133.3 MHz layout came to 300.2 fF against its 300 fF limit
# there. The ECO's repair of routed nets keeps this share of each limit.
set eco_cap_margin 5
# Release 1.4 kept +0.056 ns at the memory write pins at fast. The compact
# outlines' ECO gives the memory clock pins this hold uncertainty in place
# of the specification's 0.05 ns, so that their write pins are repaired to
# 0.12 ns on routed parasitics.
set memory_hold_uncertainty 0.12

# ROUTING
# Detailed routing starts only when setup on global routes misses by less.
set route_setup_floor -0.1
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_end_iteration 64
