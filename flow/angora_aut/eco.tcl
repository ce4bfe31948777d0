# Angora cluster ECO on the routed layout

source flow/angora_aut/session.tcl

set ::clock_tree_built 1
load_top_corners $::env(BUILD_DIR)/5_2_detail_route.odb $::env(BUILD_DIR)/5_2_detail_route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
report_corner_slack "before the ECO"

global_route -start_incremental

# Record the master and location of each cell, so that only new and resized cells are legalized later
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# Record the nets of the routed layout, which are the nets with extracted wires
set routed_nets {}
foreach net [$block getNets] { dict set routed_nets [$net getName] 1 }

# Align the tile flops with the top flops before any repair
# Hold and setup repair then see the boundary as it will stay. In run A6 the repairs ran against tiles
# 45 to 75 ps early, and a hold buffer that they put on a tile's in_ready path cost 93 ps of output
# setup once a later stage had moved the tiles.
set aligned [align_tile_clocks]
progress "$aligned buffers in front of the tile clock pins"

# Delay the registers that the routed tree clocks early
# The clock tree stage balanced the free-running flops against placement estimates, and the routed
# tree brings the gated branches later than those estimates. Each group of early flops on a leaf net
# gets a chain of buffers, one for each 22 ps of lag, the delay of a lightly loaded BUFx4 at SS. Groups
# of more than eight flops get a BUFx8, since a BUFx4 gave their clock pins 61 ps of slew at SS.
set_case_analysis 0 [get_ports test_mode]
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals [list [sta::sta_to_db_pin $pin] $arrival] }
}
unset_case_analysis [get_ports test_mode]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
set early {}
foreach entry $arrivals {
    lassign $entry iterm arrival
    set lag [expr {$mean - $arrival}]
    if {$lag <= [register_lead_limit $iterm]} continue
    dict lappend early [list [[$iterm getNet] getName] [expr {max(1, int(round($lag / 22.0)))}]] $iterm
}
dict for {key sinks} $early {
    lassign $key net count
    set pins [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set location [skew_buffer_location $sinks]
    set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location \
            -buffer_name eco_clock_skew -net_name eco_clock_skew_net
        set net [[[lindex $sinks 0] getNet] getName]
        [[lindex $sinks 0] getNet] setSigType CLOCK
    }
    progress [format "%d flops on %s delayed by %d buffers" [llength $sinks] [lindex $key 0] $count]
}
progress [format "mean register arrival %.1f ps at SS, %d early groups" $mean [dict size $early]]

# Move a clock buffer to the centre of its sinks where one of them reads more than 57 ps of slew at SS
# With TOP_SKEW_BUFFER_PLACE at first, the global route puts the buffer in front of a group of early
# flops at the group's first flop. In run A16 such a BUFx8 stood at the west end of 31 row flops, whose
# far end read 64.9 ps on the extracted wires and 60.5 ps after the swap stage took it to SLVT, against
# the 60 ps limit of the project's clock slew check. Nets of a moved buffer count as nets of this ECO, so
# the hold mend below gives its registers the same guard as those behind a new clock buffer.
set clock_sinks [all_registers -clock_pins]
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend clock_sinks $pin }
}
set slow_leaves {}
foreach pin $clock_sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= 57.0} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    dict set slow_leaves [$net getName] [list $net [$driver getInst] $slew]
}
set moved {}
dict for {name entry} $slow_leaves {
    lassign $entry net buffer slew
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$buffer getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
    if {$distance <= 5.0} {
        progress [format "%s: %.1f ps of clock slew, driver %s already within 5 um of its sinks' centre" $name $slew [$buffer getName]]
        continue
    }
    $buffer setLocation $x $y
    dict set moved [$buffer getName] 1
    dict unset routed_nets $name
    progress [format "%s: %.1f ps of clock slew, %s moved %.1f um to the centre of %d sinks" $name $slew [$buffer getName] \
        $distance [llength $xs]]
}
progress "[dict size $moved] clock buffers moved to the centre of their sinks"

# Speed up hold buffers on the tile port paths
# The repair at global route ran before the tiles were aligned, and the aligned clocks can leave hold
# slack to spare. In run A11 a hold buffer left by that repair, between an input register and the
# inverter in front of an in_data pin of a tile, took 90 ps of the 200 ps tile budget at SS and had
# 118 ps of hold slack at FF. A buffer is considered when a tile pin lies at most three buffers or
# inverters away on either side. It is given the fastest candidate that leaves 20 ps of hold slack,
# judged at the tile pin for a tile input and through the buffer otherwise. The buffers are resized
# rather than removed, because removing one under the incremental global route stopped it with GRT-0703.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Tile input pin ahead of a cell through buffers and inverters
# Returns the pin and, for each net on the way, the net with the loads that are off the path.
proc tile_input_path {inst} {
    set steps {}
    set net [[$inst findITerm Y] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set next {}
        set others {}
        set pin ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [string match tile_input_branch* [[$iterm getInst] getName]]} continue
            if {[[$iterm getInst] isBlock] && [$iterm isInputSignal]} {
                set pin $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend next $iterm
            } else {
                lappend others $iterm
            }
        }
        if {$pin ne ""} {
            lappend steps [list $net [concat $next $others]]
            return [list $pin $steps]
        }
        if {[llength $next] != 1} break
        lappend steps [list $net $others]
        set net [[[[lindex $next 0] getInst] findITerm Y] getNet]
    }
    return {}
}

# Whether a tile output pin lies behind a cell through buffers and inverters
proc after_tile_output {inst} {
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        if {[[$driver getInst] isBlock]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc buffer_delay {name} {
    set delays {}
    foreach edge {rise fall} {
        set after [get_property [get_pins $name/Y] arrival_max_$edge]
        set before [get_property [get_pins $name/A] arrival_max_$edge]
        if {$after ne "" && $before ne ""} { lappend delays [expr {$after - $before}] }
    }
    if {[llength $delays] == 0} { return "" }
    return [tcl::mathfunc::max {*}$delays]
}

# Buffer the other loads of each tile input net
# The next flop of a scan chain takes its scan input from the same inverter as the tile pin, and the
# hold buffer that the scan path needs then also delays the tile input. In run A12 it took 92 ps of the
# 230 ps that the top used of a 200 ps in_data budget. Behind a separate buffer, those loads get their
# hold delay from the repair below, off the tile path.
set branches 0
set hold_paths {}
foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold\d+$} [$inst getName]]} continue
    set path [tile_input_path $inst]
    if {[llength $path] > 0} {
        lassign $path pin steps
        foreach step $steps {
            lassign $step net others
            if {[llength $others] == 0} continue
            set xs [lmap iterm $others { lindex [$iterm getAvgXY] 1 }]
            set ys [lmap iterm $others { lindex [$iterm getAvgXY] 2 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
            set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] \
                -load_pins [lmap iterm $others { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
                -location [list $x $y] -buffer_name tile_input_branch -net_name tile_input_branch_net
            incr branches
        }
        lappend hold_paths [list $inst $pin]
    } elseif {[after_tile_output $inst]} {
        lappend hold_paths [list $inst ""]
    }
}
progress "$branches tile input nets gave their other loads a buffer"

set candidates {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
set resized 0
foreach entry $hold_paths {
    lassign $entry inst pin
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set judged [expr {$pin eq "" ? [get_pins $name/Y] : [sta_pin $pin]}]
    set slack [get_property $judged slack_min]
    set delay [buffer_delay $name]
    if {$slack eq "" || $delay eq "" || $slack < 25.0} continue
    set best [list $old $delay $slack]
    foreach master $candidates {
        if {$master eq $old} continue
        replace_cell $name $master
        set new_slack [get_property $judged slack_min]
        set new_delay [buffer_delay $name]
        if {$new_slack >= 20.0 && $new_delay < [lindex $best 1]} { set best [list $master $new_delay $new_slack] }
    }
    replace_cell $name [lindex $best 0]
    if {[lindex $best 0] eq $old} continue
    incr resized
    progress [format "%s: %s to %s, %.1f to %.1f ps at SS, hold slack %.1f to %.1f ps" $name \
        [lindex [split $old _] 0] [lindex [split [lindex $best 0] _] 0] $delay [lindex $best 1] $slack [lindex $best 2]]
}
progress "$resized hold buffers on the tile port paths made faster"

# Nets that a tile's in_ready pin reaches through logic, within depth cells
proc ready_cone_nets {start depth} {
    set found [list $start]
    set frontier [list $start]
    set seen [dict create [$start getName] 1]
    for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [$inst isBlock] || [[$inst getMaster] isSequential]} continue
                foreach output [$inst getITerms] {
                    set out [$output getNet]
                    if {![$output isOutputSignal] || $out eq "NULL" || [dict exists $seen [$out getName]]} continue
                    dict set seen [$out getName] 1
                    lappend found $out
                    lappend next $out
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Split the nets whose loads read more than 288 ps of slew at SS on the extracted wires
# The net repair below keeps 10% under the 320 ps limit of the PDK Liberty, but it sees no wire on a net
# that it makes itself (EST-0027). In run A16 it put a BUFx2 beside a BUFx24 of the scan_en tree whose
# load stood 172 um away, and that pin read 330 ps at sign-off. Such a net gets a buffer halfway between
# its driver and the slow loads, of the driver's size where the driver is a buffer.
set slew_splits 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set slow {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew ne "" && $slew > 288.0} { lappend slow [list $iterm $slew] }
    }
    if {[llength $slow] == 0} continue
    set driver_master [[[$driver getInst] getMaster] getName]
    set master [expr {[regexp {^BUF} $driver_master] ? [regsub {_ASAP7_75t_SL$} $driver_master _ASAP7_75t_L] : "BUFx8_ASAP7_75t_L"}]
    lassign [$driver getAvgXY] found driver_x driver_y
    set xs [lmap entry $slow { lindex [[lindex $entry 0] getAvgXY] 1 }]
    set ys [lmap entry $slow { lindex [[lindex $entry 0] getAvgXY] 2 }]
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
    set worst [tcl::mathfunc::max {*}[lmap entry $slow { lindex $entry 1 }]]
    insert_buffer -buffer_cell $master -net [$net getName] \
        -load_pins [lmap entry $slow { string cat [[[lindex $entry 0] getInst] getName] / [[[lindex $entry 0] getMTerm] getName] }] \
        -location [list $x $y] -buffer_name slew_split -net_name slew_split_net
    incr slew_splits
    progress [format "%s: %d loads at up to %.1f ps of slew, a %s at %.1f %.1f um" [$net getName] [llength $slow] $worst \
        [lindex [split $master _] 0] $x $y]
}
progress "$slew_splits nets split for slew"

# Repair slew, hold and setup against the extracted wires
repair_design -slew_margin 10 -cap_margin 10
set split [split_clock_leaves 60]
progress "$split leaf buffers added"

# Keep hold buffers off the paths from the tile in_ready pins
# These paths are the top share of the in_ready budget of each tile. They end at the in_ready port,
# the full and pending flags of the input register, its row clock gate and the cfg_ready flag. In run
# A11 a hold buffer ahead of the fork to the full flag took 90 ps of that share at SS. In run A16 a hold
# buffer of the tree stage and a delay cell of the hold mend in front of the cfg_ready flag took 85 ps,
# and tile 7's share came to 621.5 ps of 600 ps. A hold buffer already on these nets becomes a BUFx2, and
# the hold repair then puts the delay on the other inputs of the logic.
set protected {}
foreach tile [tiles_in_order] {
    set pin [$tile findITerm in_ready]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { utl::error FLW 986 "[$tile getName] has no in_ready net" }
    set protected [concat $protected [ready_cone_nets [$pin getNet] 16]]
}
set protected [lsort -unique $protected]
set outputs [llength $protected]
if {$outputs <= [llength [tiles_in_order]]} { utl::error FLW 987 "the tiles' in_ready pins reach no logic" }
set ready_cone {}
set quickened 0
foreach net $protected {
    dict set ready_cone [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {(^|/)hold(_mend)?\d+$} [[$driver getInst] getName]]} continue
    set name [[$driver getInst] getName]
    set old [[[$driver getInst] getMaster] getName]
    if {$old eq "BUFx2_ASAP7_75t_L"} continue
    set delay [buffer_delay $name]
    replace_cell $name BUFx2_ASAP7_75t_L
    incr quickened
    progress [format "%s: %s to BUFx2 on an in_ready path, %.1f to %.1f ps at SS" $name [lindex [split $old _] 0] $delay [buffer_delay $name]]
}

# Keep hold buffers off the registered tile inputs that have 15 ps of hold slack
# Each path runs from an input register through buffers and inverters to the tile pin, and any other
# load on it is behind a buffer from the step above or on a separate branch.
foreach tile [tiles_in_order] {
    foreach iterm [$tile getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^(in_data|in_cfg|in_valid|rst_n)} [[$iterm getMTerm] getName]]} continue
        set slack [get_property [sta_pin $iterm] slack_min]
        if {$slack eq "" || $slack < 15.0} continue
        set net [$iterm getNet]
        for {set depth 0} {$depth < 5 && $net ne "NULL"} {incr depth} {
            lappend protected $net
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}

# Keep hold buffers off the out_ready paths that have 5 ps of hold slack at the tile pin
foreach net [ready_port_nets] {
    set slack ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock] && [$iterm isInputSignal]} { set slack [get_property [sta_pin $iterm] slack_min] }
    }
    if {$slack eq "" || $slack >= 5.0} { lappend protected $net }
}
set protected [lsort -unique $protected]
foreach net $protected { $net setDoNotTouch 1 }
progress "$outputs nets from the tiles' in_ready pins ($quickened hold buffers made faster) and [expr {[llength $protected] - $outputs}] nets into the tiles' inputs kept free of hold buffers"
repair_hold
foreach net $protected { $net setDoNotTouch 0 }

# Route the changed nets globally before setup repair
# Rebuffering reads the global routes of a net, and on a net that hold repair had changed it stopped
# with RSZ-0074 (found route to 1 pins, expected 2).
global_route -end_incremental
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100

# Give each hold endpoint that the repair left a delay cell in front of its own pin, where
# TOP_HOLD_MEND is 1
# The hold repair leaves a few endpoints in each round (RSZ-0064). In run A4-3 it left the fast corner
# at -10.2 ps on scan inputs of tile 1's input register, and sign-off failed them by 5.9 ps. The
# smallest delay cell that brings the pin to 3 ps of hold slack is kept, and only where the pin keeps
# 20 ps of setup slack. An endpoint on an in_ready path gets a cell on each of its failing paths, off
# the in_ready paths, in front of the input with the most setup slack. In a trial on run A16's routed
# database, one cell in front of the last gate of the cfg_ready flag's input also slowed the
# configuration broadcast from the far tiles, and it stopped at -0.1 ps of hold at FF. Ports and pins
# without a net are left to the repair.
# A net made by this ECO has no extracted wire in this session, so a register clocked through one reads
# its clock too soon. In run A4-4 a scan input behind an ECO clock buffer read 9.1 ps of hold slack here
# and 1.5 ps routed, and seven such pins failed sign-off at FF by up to 4.6 ps. Every data pin of a
# register on such a clock net is therefore taken to 12 ps, the margin of the hold repair.
if {$::env(TOP_HOLD_MEND) ni {0 1}} { utl::error FLW 930 "TOP_HOLD_MEND is 0 or 1, not $::env(TOP_HOLD_MEND)" }
if {$::env(TOP_HOLD_MEND)} {
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    set guard 12.0
    set mended 0
    set left {}

    # Take the endpoints before any edit, because an edit frees the timing paths and reading them then
    # crashed the session
    set targets {}
    foreach path [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} {
            lappend left [get_full_name $pin]
            continue
        }
        if {![dict exists $ready_cone [[$iterm getNet] getName]]} {
            dict set targets $iterm 3.0
            continue
        }

        # Put the delay of each failing path on the cell input with the most setup slack past the port
        # buffer, off the in_ready paths, so that it slows no path that has little to spare
        set branches 0
        foreach branch_path [find_timing_paths -path_delay min -to $pin -slack_max 0.0 -group_path_count 50 \
                -endpoint_path_count 50 -unique_paths_to_endpoint] {
            set best ""
            set best_slack ""
            foreach point [get_property $branch_path points] {
                set point_pin [get_property $point pin]
                set point_iterm [sta::sta_to_db_pin $point_pin]
                if {$point_iterm eq "NULL" || $point_iterm eq "" || ![$point_iterm isInputSignal]} continue
                set point_net [$point_iterm getNet]
                if {[[$point_iterm getInst] isBlock] || $point_net eq "NULL" || [llength [$point_net getBTerms]] > 0} continue
                if {[dict exists $ready_cone [$point_net getName]]} continue
                set setup [get_property $point_pin slack_max]
                if {$setup eq "" || ($best ne "" && $setup <= $best_slack)} continue
                set best $point_iterm
                set best_slack $setup
            }
            if {$best ne ""} {
                dict set targets $best 3.0
                incr branches
            }
        }
        if {$branches == 0} { lappend left [get_full_name $pin] }
    }

    # Add the data pins of registers clocked through a net of this ECO
    set unrouted 0
    foreach net [$block getNets] {
        if {[dict exists $routed_nets [$net getName]] || [$net getSigType] ne "CLOCK"} continue
        foreach clock_iterm [$net getITerms] {
            set inst [$clock_iterm getInst]
            if {![$clock_iterm isInputSignal] || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
                if {[dict exists $ready_cone [[$iterm getNet] getName]]} continue
                set slack [get_property [sta_pin $iterm] slack_min]
                if {$slack eq "" || $slack >= $guard} continue
                dict set targets $iterm $guard
                incr unrouted
            }
        }
    }

    dict for {iterm target} $targets {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        if {[get_property $pin slack_min] >= $target} continue
        if {[get_property $pin slack_max] < 20.0} {
            lappend left $name
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell [lindex $delay_cells 0] -net [[$iterm getNet] getName] \
            -load_pins [list $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name hold_mend -net_name hold_mend_net
        set cell [[[$iterm getNet] getFirstOutput] getInst]
        set pin [get_pins $name]
        foreach master $delay_cells {
            replace_cell [$cell getName] $master
            if {[get_property $pin slack_min] >= $target || [get_property $pin slack_max] < 20.0} break
        }
        if {[get_property $pin slack_max] < 20.0} { replace_cell [$cell getName] [lindex $delay_cells 0] }
        incr mended
        progress [format "%s: %s in front, hold slack %.1f ps against %.0f ps, setup slack %.1f ps" $name \
            [lindex [split [[$cell getMaster] getName] _] 0] [get_property $pin slack_min] $target [get_property $pin slack_max]]
    }
    progress "$mended hold endpoints given a delay cell ($unrouted pins clocked through nets of this ECO under $guard ps), [llength $left] left to the repair: [lrange $left 0 4]"
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
}
report_corner_slack "after the repairs"

# Legalize only the new, resized and moved cells
set held {}
set changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && ![dict exists $moved $name]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    } else {
        incr changed
    }
}
progress "$changed new, resized or moved cells to legalize"
detailed_placement

# Revert resized cells that legalization moved more than 10 um
# The north band is full, and in run A7 a port buffer upsized there was moved 51 um into the south band,
# which put 100 um of wire on an out_ready path.
set reverted {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lassign [dict get $locations $name] x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) <= 10 * $dbu} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    $inst setLocation $x $y
    lappend reverted $name
}
if {[llength $reverted] > 0} {
    progress "[llength $reverted] resized cells moved too far and keep their old master: [lrange $reverted 0 9]"
    detailed_placement
}
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Reroute the nets of the new, resized and moved cells and of any pin within 2 um of one
# A pin next to a moved cell can lose its access point while its old wire stays. Only the tile pins near
# a changed cell are counted, because in run A9 the buffers in front of the tile clock pins brought in
# all tile pins, and 93 changed cells rerouted 20,945 nets in 35 minutes and 38 GB.
set halo [expr {2 * $dbu}]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && ![dict exists $moved $name]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box area} {
    lassign $area x_low y_low x_high y_high
    expr {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high}
}
set reroute {}
foreach inst [$block getInsts] {
    foreach area $boxes {
        if {![overlaps [$inst getBBox] $area]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$inst isBlock] && ![overlaps [$iterm getBBox] $area]} continue
            dict set reroute [$net getName] $net
        }
        if {![$inst isBlock]} break
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
progress "[llength $boxes] changed cells, [dict size $reroute] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1

# Count only the markers of the detailed router
# The incremental global route keeps its own congestion markers in the database, and in run A10 the
# router had routed through the five that it left at the clock root.
set markers 0
foreach marker_category [$block getMarkerCategories] {
    if {[$marker_category getName] eq "DRC"} { incr markers [$marker_category getMarkerCount] }
}
progress "$markers violations left by the router"
# Write the database with write_db itself
# In run A4-3x the call of the save procedure stopped with a Tcl error after a clean route, and the
# routed database was lost.
if {$markers > 0} {
    write_db $::env(BUILD_DIR)/5_3_eco_failed.odb
    utl::error FLW 985 "$markers routing violations left; the database is kept as 5_3_eco_failed.odb"
}
write_db $::env(BUILD_DIR)/5_3_eco.odb
progress "wrote $::env(BUILD_DIR)/5_3_eco.odb"

