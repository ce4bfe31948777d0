# Angora cluster port register skew and clock slew at the slow corner

source flow/angora_aut/session.tcl

# Read the wires before the constraints, so that the port budgets count from the mean
set ::clock_tree_built 1
set input $::env(SKEW_INPUT)
progress "reading $input at the slow corner"
read_libraries
read_liberty $::env(TILE_VIEWS)/angora_tile_SS.lib
read_db $input
read_spef $::env(BUILD_DIR)/5_3_eco.spef
read_constraints
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

proc leaf_offset {net} {
    set worst 0.0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach entry [register_offsets] {
        if {[lindex $entry 0] in $loads} { set worst [expr {max($worst, abs([lindex $entry 1]))}] }
    }
    return $worst
}

# Clock the latest registers sooner by swapping their leaf buffer to SLVT
# Sign-off requires each register on a port path to be within 5% of the period (47.15 ps) of the mean.
# In run A10 a row flop of tile 0 was 47.145 ps after it, and the swaps of the hold stage moved the mean
# by 0.005 ps. A leaf buffer with a register more than 40 ps after the mean goes to SLVT if each of its
# registers keeps 15 ps of setup slack. The swap is kept only if the worst offset on that leaf shrinks
# and no register moves further from the mean.
set limit 40.0
set floor 15.0

# Whether all registers on a leaf keep the setup floor at their data pins
proc setup_fit {net} {
    global floor
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set register [get_cells -of_objects $load]
        foreach data [get_pins -of_objects $register -filter "direction == input"] {
            if {[get_property $data lib_pin_name] eq "CLK"} continue
            set slack [get_property $data slack_max]
            if {$slack ne "" && $slack < $floor} { return 0 }
        }
    }
    return 1
}

set swaps 0
set start [worst_offset]
progress [format "worst register %.2f ps from the mean before the swaps" $start]
set leaves {}
foreach entry [register_offsets] {
    lassign $entry pin offset
    if {$offset <= $limit} continue
    set net [get_nets -of_objects $pin]
    dict set leaves [get_full_name $net] $net
}
dict for {name net} $leaves {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set buffer [get_cells -of_objects $driver]
    if {![regexp {^(BUF\S*)_ASAP7_75t_L$} [get_property $buffer ref_name] -> base]} continue
    if {![setup_fit $net]} {
        progress "$name: a register has less than $floor ps of setup slack, left alone"
        continue
    }
    set before [worst_offset]
    set leaf_before [leaf_offset $net]
    replace_cell $buffer ${base}_ASAP7_75t_SL
    set after [worst_offset]
    if {[leaf_offset $net] < $leaf_before && $after <= $before + 0.01} {
        incr swaps
        progress [format "%s: %s to %s_ASAP7_75t_SL, worst offset %.2f to %.2f ps" $name [get_full_name $buffer] $base $before $after]
    } else {
        replace_cell $buffer ${base}_ASAP7_75t_L
    }
}

# Climb the clock path of the latest register, where TOP_SKEW_CLIMB is 1
# A leaf that the tree split into groups gains a buffer level. In run A4-3 the leaf step left 119 row
# flops of tile 5 up to 52.5 ps after the mean, behind such a group buffer and its parent, whose other
# group was late too. Each buffer on the path from the leaf up to the first clock gate goes to SLVT if
# every register below it lies after the mean, none of them is a tile, and each keeps the setup floor.
# A swap is kept if the latest register below it comes 0.5 ps sooner and the worst offset of all grows
# by at most 0.1 ps, since the swap also moves the mean. The next round takes the new latest register.
if {$::env(TOP_SKEW_CLIMB) ni {0 1}} { utl::error FLW 931 "TOP_SKEW_CLIMB is 0 or 1, not $::env(TOP_SKEW_CLIMB)" }

# Registers in the clock fan-out of a cell, through buffers and clock gates
proc clock_fanout {cell} {
    set found {}
    set cells [list $cell]
    while {[llength $cells]} {
        set next {}
        foreach member $cells {
            foreach output [get_pins -of_objects $member -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {[llength $net] != 1} continue
                foreach load [get_pins -of_objects $net -filter "direction == input"] {
                    set load_cell [get_cells -of_objects $load]
                    set master [get_property $load_cell ref_name]
                    if {[regexp {^(BUF|ICG)} $master]} {
                        lappend next $load_cell
                    } else {
                        lappend found $load
                    }
                }
            }
        }
        set cells $next
    }
    return $found
}

# Latest offset among the given clock pins
proc fanout_offset {pins} {
    set names [lmap pin $pins { get_full_name $pin }]
    set worst -1e9
    foreach entry [register_offsets] {
        if {[get_full_name [lindex $entry 0]] in $names} { set worst [expr {max($worst, [lindex $entry 1])}] }
    }
    return $worst
}

set climbed 0
for {set round 0} {$::env(TOP_SKEW_CLIMB) && $round < 40 && [worst_offset] > $limit} {incr round} {
    set offsets [register_offsets]
    set latest [lindex [lsort -real -decreasing -index 1 $offsets] 0 0]
    set offset_of {}
    foreach entry $offsets { dict set offset_of [get_full_name [lindex $entry 0]] [lindex $entry 1] }
    set net [get_nets -of_objects $latest]
    set kept 0
    while {!$kept} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set buffer [get_cells -of_objects $driver]
        set master [get_property $buffer ref_name]
        if {![regexp {^BUF} $master]} break
        set below [clock_fanout $buffer]
        set fit 1
        foreach pin $below {
            set name [get_full_name $pin]
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"
                    || ([dict exists $offset_of $name] && [dict get $offset_of $name] < 0.0)} { set fit 0; break }
        }
        if {$fit} {
            foreach pin $below {
                foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
                    if {[get_property $data lib_pin_name] eq "CLK"} continue
                    set slack [get_property $data slack_max]
                    if {$slack ne "" && $slack < $floor} { set fit 0 }
                }
            }
        }
        if {$fit && [regexp {^(BUF\S*)_ASAP7_75t_L$} $master -> base]} {
            set before [worst_offset]
            set below_before [fanout_offset $below]
            replace_cell $buffer ${base}_ASAP7_75t_SL
            set after [worst_offset]
            if {[fanout_offset $below] < $below_before - 0.5 && $after <= $before + 0.1} {
                set kept 1
                incr climbed
                progress [format "%s to %s_ASAP7_75t_SL above %d registers, worst offset %.2f to %.2f ps" \
                    [get_full_name $buffer] $base [llength $below] $before $after]
            } else {
                replace_cell $buffer $master
            }
        }
        set net [get_nets -quiet -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        if {[llength $net] != 1} break
    }
    if {!$kept} {
        progress [format "no buffer above %s brings it sooner" [get_full_name $latest]]
        break
    }
}
if {$::env(TOP_SKEW_CLIMB)} { progress "$climbed buffers to SLVT on the paths of the latest registers" }

# Swap leaf buffers to SLVT where a clock pin reads within 3 ps of the 60 ps slew limit at SS
# The clock slew check of the project limits the clock pins of registers and clock gates to 60 ps at SS.
# In run A12b a BUFx8 that the early-register step of the global route put in front of 30 row flops
# gave them 62.0 ps, and its SLVT twin 57.6 ps. Such a leaf buffer goes to SLVT where its registers keep
# the setup floor. The swap is kept if the slew at its pins falls and no register moves further than
# 44 ps, or than before, from the mean.
proc leaf_slew {net} {
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        foreach edge {rise fall} {
            set slew [get_property $load slew_max_$edge]
            if {$slew ne ""} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}
set slew_limit 57.0
set sinks [all_registers -clock_pins]
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend sinks $pin }
}
set leaves {}
foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} { dict set leaves [get_full_name $net] $net }
}
set sharpened 0
dict for {name net} $leaves {
    set slew [leaf_slew $net]
    if {$slew <= $slew_limit} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set buffer [get_cells -of_objects $driver]
    if {![regexp {^(BUF\S*)_ASAP7_75t_L$} [get_property $buffer ref_name] -> base]} {
        progress [format "%s: %.1f ps of clock slew behind %s, left alone" $name $slew [get_property $buffer ref_name]]
        continue
    }
    if {![setup_fit $net]} {
        progress [format "%s: %.1f ps of clock slew, a register has less than %.0f ps of setup slack, left alone" $name $slew $floor]
        continue
    }
    set before [worst_offset]
    replace_cell $buffer ${base}_ASAP7_75t_SL
    set after [worst_offset]
    set sharp [leaf_slew $net]
    if {$sharp < $slew && $after <= max($before, 44.0)} {
        incr sharpened
        progress [format "%s: %s to %s_ASAP7_75t_SL, clock slew %.1f to %.1f ps, worst offset %.2f to %.2f ps" $name \
            [get_full_name $buffer] $base $slew $sharp $before $after]
    } else {
        replace_cell $buffer ${base}_ASAP7_75t_L
    }
}
progress "$sharpened leaf buffers to SLVT for clock slew"

# Take data path cells of the failing setup paths to SLVT, where TOP_SETUP_SWAP is 1
# The ECO repairs setup against its own estimate of the wires it changes. In the derivative's first
# clean run the routed top read -1.8 ps on the configuration broadcast into the steering's ready flag,
# a path with three hold buffers. A swap keeps the routed layout. A cell is taken only where its output
# keeps 30 ps of hold slack at this corner, and the swap is kept if the endpoint gains and the worst
# setup slack does not fall. The hold stage that follows reads the fast corner.
if {$::env(TOP_SETUP_SWAP) ni {0 1}} { utl::error FLW 934 "TOP_SETUP_SWAP is 0 or 1, not $::env(TOP_SETUP_SWAP)" }
set setup_target 3.0
set hold_floor 30.0
set sped 0
if {$::env(TOP_SETUP_SWAP)} {
    # Keep only the endpoints, because a swap frees the paths found before it
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 100 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    foreach endpoint $endpoints {
        set cells {}
        foreach point [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} continue
            lappend cells [list [get_full_name $cell] [get_full_name $pin]]
        }
        foreach entry $cells {
            lassign $entry cell output
            set before [get_property [get_pins $endpoint] slack_max]
            if {$before >= $setup_target} break
            set master [get_property [get_cells $cell] ref_name]
            if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} continue
            set hold [get_property [get_pins $output] slack_min]
            if {$hold eq "" || $hold < $hold_floor} continue
            set worst [sta::worst_slack -max]
            replace_cell $cell ${base}_ASAP7_75t_SL
            set after [get_property [get_pins $endpoint] slack_max]
            if {$after > $before + 0.1 && [sta::worst_slack -max] >= $worst - 0.01} {
                incr sped
                progress [format "%s: %s to %s_ASAP7_75t_SL, setup slack %.1f to %.1f ps, hold slack %.1f ps at SS" \
                    $endpoint $cell $base $before $after $hold]
            } else {
                replace_cell $cell $master
            }
        }
    }
    progress "$sped data path cells to SLVT on failing setup paths"
}

unset_case_analysis [get_ports test_mode]
progress [format "worst register %.2f ps from the mean after %d swaps; setup WNS %.1f ps" [worst_offset] $swaps \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
write_db $::env(SKEW_OUTPUT)
progress "wrote $::env(SKEW_OUTPUT)"
