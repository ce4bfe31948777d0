# Angora cluster hold at the fast corner by threshold swaps

source flow/angora_aut/session.tcl

# Read only the fast corner, its wires, and then the constraints of the mode
# The port budgets count from one register that is chosen when the constraints are read. The ECO reads
# both corners and only then the wires. In run A10 its register was 23 ps after the fast-corner mean,
# and the ECO passed port hold paths that sign-off failed by 5.2 ps.
set ::clock_tree_built 1
set input $::env(HOLD_INPUT)
set mode $::env(HOLD_MODE)
progress "reading $input at the fast corner, mode $mode"
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $::env(TILE_VIEWS)/angora_tile_FF.lib
read_db $input
read_spef $::env(BUILD_DIR)/5_3_eco.spef
read_sdc constraints/angora_aut_$mode.sdc
set_propagated_clock [all_clocks]

# Read the slow corner's setup slack
set setup {}
set handle [open $::env(SLACK_LIST)]
while {[gets $handle line] >= 0} {
    lassign $line pin slack
    dict set setup $pin $slack
}
close $handle
progress "setup slack of [dict size $setup] pins read from $::env(SLACK_LIST)"

# Swap thresholds on the worst hold paths
# No new cells are added to the routed layout here. A path is slowed by taking an SLVT cell on it back
# to LVT, or its capture flop is clocked sooner by taking LVT buffers to SLVT. These are the leaf buffer,
# where it clocks at most eight registers, and the buffers above it that drive nothing else. A swap
# needs 15 ps of setup slack at the slow corner through the cell, or at each register that the leaf
# clocks, and is kept only if the endpoint gains and no other path falls below the margin.
set margin 3.0
set floor 15.0
set swaps 0

proc setup_slack {name} {
    global setup
    expr {[dict exists $setup $name] ? [dict get $setup $name] : 1e9}
}

proc swap_candidates {path_end} {
    global floor
    set found {}

    # Slow the data path
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} continue
        if {[setup_slack [get_full_name $pin]] < $floor} continue
        lappend found [list $cell ${base}_ASAP7_75t_L]
    }

    # Clock the capture register sooner
    set endpoint [get_property $path_end endpoint]
    set flop [get_cells -of_objects $endpoint]
    set clock_pin {}
    foreach pin [get_pins -of_objects $flop] {
        if {[get_property $pin lib_pin_name] eq "CLK"} { lappend clock_pin $pin }
    }
    if {[llength $clock_pin] != 1} { return $found }
    set net [get_nets -of_objects $clock_pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 8} { return $found }
    foreach load $loads {
        foreach data [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == input"] {
            if {[get_property $data lib_pin_name] eq "CLK"} continue
            if {[setup_slack [get_full_name $data]] < $floor} { return $found }
        }
    }

    # Take the leaf buffer and the buffers above it that drive nothing else
    for {set level 0} {$level < 3} {incr level} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set buffer [get_cells -of_objects $driver]
        if {![regexp {^(BUF\S*)_ASAP7_75t_(L|SL)$} [get_property $buffer ref_name] -> base flavor]} break
        if {$flavor eq "L"} { lappend found [list $buffer ${base}_ASAP7_75t_SL] }
        set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
    }
    return $found
}

set start [sta::worst_slack -min]
progress [format "%s mode, fast corner: hold WNS %.1f ps, TNS %.1f ps before the swaps" $mode $start [sta::total_negative_slack -min]]
for {set round 1} {$round <= 3} {incr round} {
    # Keep only the endpoints, because a swap invalidates the paths found before it
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        lappend endpoints [get_property $path_end endpoint]
    }
    if {[llength $endpoints] == 0} break
    set changed 0
    foreach endpoint $endpoints {
        foreach candidate [swap_candidates [lindex [find_timing_paths -path_delay min -to $endpoint] 0]] {
            lassign $candidate cell target
            set before [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
            if {$before >= $margin} break
            set worst [sta::worst_slack -min]
            set total [sta::total_negative_slack -min]
            set original [get_property $cell ref_name]
            replace_cell $cell $target
            set after [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
            set new_worst [sta::worst_slack -min]
            if {$after > $before + 0.1 && [sta::total_negative_slack -min] >= $total - 0.01
                && ($new_worst >= $worst - 0.01 || $new_worst >= $margin)} {
                incr swaps
                incr changed
                progress [format "%s: %s to %s, %.1f to %.1f ps" [get_full_name $endpoint] [get_full_name $cell] $target $before $after]
            } else {
                replace_cell $cell $original
            }
        }
    }
    if {$changed == 0} break
}
progress [format "%s mode, fast corner: hold WNS %.1f ps, TNS %.1f ps after %d swaps" $mode \
    [sta::worst_slack -min] [sta::total_negative_slack -min] $swaps]
write_db $::env(HOLD_OUTPUT)
progress "wrote $::env(HOLD_OUTPUT)"
