# Session setup for the top-level stages

source flow/common/session.tcl

# Read the PDK, the slow tile view, the database and the constraints
# The repairs get the dont-use list of the platform, as in the stock flow, and DFFHQx4, which has no
# scan twin.
proc load_top_stage {db_file} {
    progress "reading $db_file"
    read_libraries
    read_liberty $::env(TILE_VIEWS)/angora_tile_SS.lib
    read_db $db_file
    read_constraints
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}


# Tile instances in the order of their generate index
proc tiles_in_order {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "angora_tile"} continue
        if {![regexp {^tiles\\\[(\d+)\\\]\.} [$inst getName] -> index]} {
            utl::error FLW 920 "tile [$inst getName] has no generate index in its name"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Standard cells split into port buffers and the rest, leaving out the tiles and physical cells
proc count_cells {} {
    set block [ord::get_db_block]
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} { dict set port_nets [$net getName] 1 }
    }
    set buffers 0
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} continue
        set at_port 0
        if {[regexp {^(BUFx|HB)} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $port_nets [$net getName]]} { set at_port 1 }
            }
        }
        if {$at_port} { incr buffers } else { incr logic }
    }
    return [list $logic $buffers]
}

# Setup slack in ps
proc report_setup_slack {label} {
    progress [format "%s: setup WNS %.1f ps, TNS %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Read the slow and fast corners, each with its tile view, for the stages that repair hold
# The wires, where given, are read before the constraints, because the port budgets count from a
# register that is chosen when the constraints are read. Chosen without wires, that register was 30 ps
# after the slow-corner mean and 23 ps after the fast-corner mean in run A10. With the wires first, this
# session read the A10 hold at FF 2.4 ps better than the fast corner alone, and the hold stage after the
# ECO closes that gap.
proc load_top_corners {db_file {spef ""}} {
    global platform_dir
    progress "reading $db_file at the slow and fast corners"
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT SLVT} {
            foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $::env(TILE_VIEWS)/angora_tile_$tag.lib
    }
    read_db $db_file
    if {$spef ne ""} {
        foreach corner {slow fast} { read_spef -corner $corner $spef }
    }
    read_constraints
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}

# Setup and hold at each corner, in ps
proc report_corner_slack {label} {
    foreach corner {slow fast} {
        progress [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}

# Repair hold with the PDK delay cells
# The dont-use list of the platform bars them with the other *xp* cells, and without them each input
# row bit took about five BUFx2, 20,000 in all. They are barred again afterwards to keep setup repair
# from using them. The 12 ps margin covers the 7 ps hold violation that sign-off reported where the
# timing of this flow showed none.
proc repair_hold {} {
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 12 -max_buffer_percent 80
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
}

# Split clock leaf nets that span more than span um, with a driver for each group of sinks
# The net repair of the tree builder drove the free-running flops of two input registers, and the
# clock gates of two, from one buffer over up to 150 um, whose far pins saw 141 ps of clock slew at TT.
# Such a leaf is cut where its sinks lie 10 um apart along the row, and every 30 um. Each group gets a
# buffer at its centre, a BUFx8 from nine sinks up. When a group lies more than 50 um from the leaf
# driver, each group buffer gets a BUFx12 halfway to the driver, because in run A8 the shared wire
# alone brought 160 ps of slew to the far group buffers and clocked their flops 98 ps late.
proc split_clock_leaves {span} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    set gates {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        dict lappend leaves [[$iterm getNet] getName] $x
    }
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set gates [$net getName] 1 }
    }

    # Take all loads of a spread leaf or of a clock gate net, delay buffers included
    # A leaf whose registers lie together keeps its other loads, which the tree builder placed.
    set added 0
    foreach net [lsort -unique [concat [dict keys $leaves] [dict keys $gates]]] {
        if {[dict exists $leaves $net] && ![dict exists $gates $net]} {
            set xs [lsort -integer [dict get $leaves $net]]
            if {[lindex $xs end] - [lindex $xs 0] <= $span * $dbu} continue
        }
        set sinks {}
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
        }
        set sinks [lsort -integer -index 0 $sinks]
        if {[lindex $sinks end 0] - [lindex $sinks 0 0] <= $span * $dbu} continue
        set driver_x [lindex [[[[$block findNet $net] getFirstOutput] getInst] getLocation] 0]
        set groups {}
        set group {}
        foreach sink $sinks {
            if {[llength $group] > 0 && ([lindex $sink 0] - [lindex $group end 0] > 10 * $dbu
                    || [lindex $sink 0] - [lindex $group 0 0] > 30 * $dbu)} {
                lappend groups $group
                set group {}
            }
            lappend group $sink
        }
        lappend groups $group
        set centres {}
        foreach group $groups {
            lappend centres [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]) / $dbu}]
        }
        set far [expr {[tcl::mathfunc::max {*}[lmap x $centres { expr {abs($x * $dbu - $driver_x)} }]] > 50 * $dbu}]
        set repeaters 0
        foreach group $groups x $centres {
            set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]) / $dbu}]
            set master [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
            insert_buffer -buffer_cell $master -net $net -load_pins [lmap sink $group { lindex $sink 2 }] \
                -location [list $x $y] -buffer_name clock_leaf_buffer -net_name clock_leaf_net
            incr added
            if {!$far} continue
            set buffer [[[lindex $group 0 3] getNet] getFirstOutput]
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins [list [[$buffer getInst] getName]/A] \
                -location [list [expr {($x + $driver_x / double($dbu)) / 2}] $y] \
                -buffer_name clock_leaf_repeater -net_name clock_leaf_net
            incr added
            incr repeaters
        }
        progress "leaf net $net split into [llength $groups] groups of [join [lmap group $groups { llength $group }] {, }] sinks, $repeaters repeaters"
    }
    foreach net [$block getNets] {
        if {[string match clock_leaf_net* [$net getName]]} { $net setSigType CLOCK }
    }
    return $added
}

# Tile insertion delay, the larger of rise and fall of the clock tree path in the slow tile view
# With TOP_TILE_REFERENCE set to mean it is the mean arrival of the tile's registers, from which the
# tile's port budgets count. The latest register, which the slow view gives, stood 33 ps after that
# mean in run A4-3, so tiles aligned by it were clocked 33 ps early for their out_ready budget.
proc tile_insertion_delay {} {
    set reference $::env(TOP_TILE_REFERENCE)
    if {$reference ni {latest mean}} { utl::error FLW 928 "TOP_TILE_REFERENCE is latest or mean, not $reference" }
    if {$reference eq "mean"} {
        set name $::env(TILE_VIEWS)/angora_tile_SS.mean
        if {![file readable $name]} { utl::error FLW 926 "no mean clock arrival of the tile in $name" }
        set handle [open $name]
        set mean [string trim [read $handle]]
        close $handle
        if {![string is double -strict $mean] || $mean <= 0.0} { utl::error FLW 927 "$name holds no mean arrival: $mean" }
        return $mean
    }
    set handle [open $::env(TILE_VIEWS)/angora_tile_SS.lib]
    set view [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\)} $view -> rise fall]} {
        utl::error FLW 921 "no clock tree path in the tile's slow view"
    }
    return [expr {max($rise, $fall)}]
}

# Nets from the out_ready ports through buffers to the tile pins, kept free of hold buffers
# With TOP_READY_HOLD set to free the list is filled. The tiles then take the hold delay of these paths
# behind their own fork, since their out_ready minimum lies 30 ps ahead of their mean. In run A4-3 a
# hold buffer here cost the setup path into the clock-gate enables 16 ps at SS.
proc ready_port_nets {} {
    set mode $::env(TOP_READY_HOLD)
    if {$mode ni {repaired free}} { utl::error FLW 929 "TOP_READY_HOLD is repaired or free, not $mode" }
    set found {}
    if {$mode ne "free"} { return $found }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match out_ready* [$bterm getName]]} continue
        set net [$bterm getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            lappend found $net
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {[$inst isBlock] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm Y] getNet]
        }
    }
    return $found
}

# Late clock arrivals at the slow corner, in ps: the mean of the top flops, and each tile pin
proc late_clock_arrivals {} {
    set_case_analysis 0 [get_ports test_mode]
    set registers {}
    set tile_pins {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} {
            lappend tile_pins [list [sta::sta_to_db_pin $pin] $arrival]
        } else {
            lappend registers $arrival
        }
    }
    unset_case_analysis [get_ports test_mode]
    return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] $tile_pins]
}

# Location of a buffer that delays a group of early registers, in um
# TOP_SKEW_BUFFER_PLACE = first puts it at the group's first sink, as release 1.0 does, and centre at
# the sinks' centre, as the tree stage does. In trial A4-9 a BUFx8 at the west end of a group 25 um
# wide gave its far clock pins 64 ps of slew at SS.
proc skew_buffer_location {sinks} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set place $::env(TOP_SKEW_BUFFER_PLACE)
    if {$place eq "first"} {
        lassign [[[lindex $sinks 0] getInst] getLocation] x y
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$place ne "centre"} { utl::error FLW 988 "TOP_SKEW_BUFFER_PLACE is first or centre, not $place" }
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    return [list [expr {double($x) / [llength $sinks] / $dbu}] [expr {double($y) / [llength $sinks] / $dbu}]]
}

# Largest clock lead over the mean that a register may keep, in ps
# The pending flags get TOP_FLAG_LEAD, because the configuration broadcast to the outer tiles loses
# whatever their clock leads. Every other register may lead by 25 ps.
proc register_lead_limit {iterm} {
    if {[string match *pending_q* [[$iterm getInst] getName]]} { return $::env(TOP_FLAG_LEAD) }
    return 25.0
}

# Delay each tile clock pin until the tile flops come just after the top flops
# The out_ready paths into a tile need its flops no earlier than the mean of the top flops, and the
# in_ready and out_data paths out of it lose whatever the tile comes later. The aim is therefore the
# mean plus 5 ps. Buffers in front of the pin add about 20 ps each at SS. A BUFx12 is added while the
# tile is more than 10 ps early, and the last one is resized, from BUFx2 to BUFx12, to bring the flops
# nearest the aim.
proc align_tile_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set insertion [tile_insertion_delay]
    set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
        BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    set added 0
    lassign [late_clock_arrivals] register_mean tile_pins
    set aim [expr {$register_mean + 5.0}]
    progress [format "top flops at %.1f ps late mean, tile insertion %.1f ps, aim %.1f ps" $register_mean $insertion $aim]

    # Delay the top tree when a tile comes more than 15 ps after the aim
    # Buffers in front of a tile can only delay it, and in run A8 the routed branch spread the tiles over
    # 29 ps, with the east tiles latest. All loads of the root mux except the branch are then moved
    # behind BUFx12 buffers at the root, and the other tiles are delayed to meet the new aim.
    set latest [tcl::mathfunc::max {*}[lmap entry $tile_pins { lindex $entry 1 }]]
    set root_buffers [expr {int(round(($latest + $insertion - $aim - 5.0) / 21.0))}]
    if {$root_buffers > 0} {
        set root [$block findInst root_mux/select_cell]
        lassign [$root getLocation] x y
        for {set index 0} {$index < $root_buffers} {incr index} {
            set net [[$root findITerm Y] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [string match tile_clock* [[$iterm getInst] getName]]} continue
                lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins $loads \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name root_trim_buffer -net_name root_trim_net
        }
        foreach net [$block getNets] {
            if {[string match root_trim_net* [$net getName]]} { $net setSigType CLOCK }
        }
        incr added $root_buffers
        lassign [late_clock_arrivals] register_mean tile_pins
        set aim [expr {$register_mean + 5.0}]
        progress [format "%d buffers at the root: top flops at %.1f ps late mean, aim %.1f ps" $root_buffers $register_mean $aim]
    }
    set_case_analysis 0 [get_ports test_mode]
    foreach entry $tile_pins {
        lassign $entry iterm arrival
        set tile [$iterm getInst]
        set pin [string cat [$tile getName] / clk]
        set sta_pin [get_pins $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {[$box yMin] / double($dbu) - 2.0}]
        set start [expr {$arrival + $insertion}]
        set count 0
        set last ""
        while {$count < 12 && $aim - [get_property $sta_pin arrival_max_rise] - $insertion > 10.0} {
            insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin] \
                -location [list $x $y] -buffer_name tile_clock_delay -net_name tile_clock_delay_net
            [$iterm getNet] setSigType CLOCK
            set last [[[[$iterm getNet] getFirstOutput] getInst] getName]
            incr count
        }
        set size ""
        if {$last ne ""} {
            set best ""
            foreach size $sizes {
                replace_cell $last $size
                set error [expr {abs([get_property $sta_pin arrival_max_rise] + $insertion - $aim)}]
                if {$best eq "" || $error < [lindex $best 1]} { set best [list $size $error] }
            }
            set size [lindex $best 0]
            replace_cell $last $size
        }
        incr added $count
        progress [format "%s: flops at %.1f ps, now %.1f ps after %d buffers, the last a %s" [$tile getName] $start \
            [expr {[get_property $sta_pin arrival_max_rise] + $insertion}] $count [expr {$size eq "" ? "none" : [lindex [split $size _] 0]}]]
    }
    unset_case_analysis [get_ports test_mode]
    return $added
}

# Clock arrival of each top register, midway between early and late, against their mean
# The caller holds test_mode at 0.
proc register_offsets {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        lappend arrivals [list $pin [expr {($late + $early) / 2.0}]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
    return [lmap entry $arrivals { list [lindex $entry 0] [expr {[lindex $entry 1] - $mean}] }]
}

# Largest distance of a top register from the mean
proc worst_offset {} {
    set worst 0.0
    foreach entry [register_offsets] { set worst [expr {max($worst, abs([lindex $entry 1]))}] }
    return $worst
}
