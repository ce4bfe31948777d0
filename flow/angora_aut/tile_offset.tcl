# Angora cluster tile clock offsets at the slow corner

source flow/angora_aut/session.tcl

# Read the wires before the constraints, so that the port budgets count from the mean
set ::clock_tree_built 1
set input $::env(OFFSET_INPUT)
progress "reading $input at the slow corner"
read_libraries
read_liberty $::env(TILE_VIEWS)/angora_tile_SS.lib
read_db $input
read_spef $::env(BUILD_DIR)/5_3_eco.spef
read_constraints
set_propagated_clock [all_clocks]
set insertion [tile_insertion_delay]

# Tile offsets from the top mean, the latest and earliest top registers against their mean, and the
# setup WNS, in ps
proc measure {} {
    global insertion
    lassign [late_clock_arrivals] mean tile_pins
    set offsets {}
    foreach entry [lsort -index 0 -dictionary [lmap entry $tile_pins { list [[[lindex $entry 0] getInst] getName] [lindex $entry 1] }]] {
        dict set offsets [lindex $entry 0] [expr {[lindex $entry 1] + $insertion - $mean}]
    }
    set_case_analysis 0 [get_ports test_mode]
    set registers [lmap entry [register_offsets] { lindex $entry 1 }]
    unset_case_analysis [get_ports test_mode]
    set skew [list [tcl::mathfunc::max {*}$registers] [expr {-[tcl::mathfunc::min {*}$registers]}]]
    return [list $offsets $skew [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

proc worst_tile {offsets} {
    return [tcl::mathfunc::max {*}[lmap offset [dict values $offsets] { expr {abs($offset)} }]]
}

proc show {label state} {
    lassign $state offsets skew setup
    progress [format "%s: tiles %s ps, registers %.2f ps after and %.2f ps before their mean, setup WNS %.1f ps" \
        $label [join [lmap offset [dict values $offsets] { format %+.1f $offset }] " "] {*}$skew $setup]
}

# Swap cells to SLVT and keep the swap only if the tiles come nearer the top mean
# Sign-off allows a port register 47.15 ps either side of the mean. The port skew step after this one
# can bring late registers sooner but cannot make early ones later. A swap may therefore move the latest
# register 2 ps further out, and the earliest no further than 44 ps or than before. Setup WNS must stay
# at 10 ps or no worse than before.
proc try_swap {cells label} {
    upvar state state
    lassign $state offsets skew setup
    set swapped {}
    foreach cell $cells {
        if {![regexp {^(\S+)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} continue
        replace_cell $cell ${base}_ASAP7_75t_SL
        lappend swapped [list $cell $base]
    }
    if {[llength $swapped] == 0} { return -1 }
    set trial [measure]
    lassign $trial new_offsets new_skew new_setup
    if {[worst_tile $new_offsets] < [worst_tile $offsets] - 0.2 && [lindex $new_skew 0] <= max([lindex $skew 0] + 2.0, 44.0)
            && [lindex $new_skew 1] <= max([lindex $skew 1], 44.0) && $new_setup >= min($setup, 10.0)} {
        set state $trial
        show "$label, [llength $swapped] cells to SLVT" $state
        return 1
    }
    show "$label, [llength $swapped] cells to SLVT, undone" $trial
    foreach entry $swapped {
        lassign $entry cell base
        replace_cell $cell ${base}_ASAP7_75t_L
    }
    return 0
}

# Correct the tile offsets by threshold swaps
# The ECO aligns the tiles on estimated wires for the nets that it changes, and its route then moves
# the branch. In run A11 tiles 2 to 7 came 14 to 20 ps ahead of the top mean, against 15 ps allowed.
# Threshold swaps correct this without a new route, because an SLVT cell has the same footprint as its
# LVT twin.
set limit 8.0
set state [measure]
show "before the swaps" $state

# Bring a late tile sooner by swapping its delay buffers, from the pin back
foreach tile [tiles_in_order] {
    set iterm [$tile findITerm clk]
    while {[dict get [lindex $state 0] [$tile getName]] > $limit} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match tile_clock_delay* [[$driver getInst] getName]]} break
        set cell [get_cells [[$driver getInst] getName]]
        if {[try_swap [list $cell] [$tile getName]] == 0} break
        set iterm [[$driver getInst] findITerm A]
    }
}

# Bring the top flops sooner, one trunk level at a time, while the tiles are early
# The trunk is made of the levels below the root mux that have at most four buffers, which together
# clock all top registers. The tile branch is left alone.
set block [ord::get_db_block]
set nets [list [[[$block findInst root_mux/select_cell] findITerm Y] getNet]]
set level 0
while {[llength $nets] > 0} {
    incr level
    set buffers {}
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [string match tile_clock* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend buffers [get_cells [$inst getName]]
            lappend next [[$inst findITerm Y] getNet]
        }
    }
    if {[llength $buffers] == 0 || [llength $buffers] > 4} break
    set offsets [lindex $state 0]
    set earliest [tcl::mathfunc::min {*}[dict values $offsets]]
    set latest [tcl::mathfunc::max {*}[dict values $offsets]]
    if {[worst_tile $offsets] <= $limit || $earliest + $latest >= 0} break
    if {[try_swap $buffers "trunk level $level"] == 0} break
    set nets $next
}
show "after the swaps" $state

write_db $::env(OFFSET_OUTPUT)
progress "wrote $::env(OFFSET_OUTPUT)"
