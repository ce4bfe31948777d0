# Angora cluster ECO on the routed layout

source flow/angora_aut/session.tcl

set ::clock_tree_built 1
load_top_corners $::env(BUILD_DIR)/5_2_detail_route.odb $::env(BUILD_DIR)/5_2_detail_route.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
report_corner_slack "before the ECO"

global_route -start_incremental

# Note each cell's master and place, so that only new and resized cells are legalized afterwards
set masters {}
set locations {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}

# Align the tile flops with the top's before any repair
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
    if {$lag <= 25.0} continue
    dict lappend early [list [[$iterm getNet] getName] [expr {int(round($lag / 22.0))}]] $iterm
}
dict for {key sinks} $early {
    lassign $key net count
    set pins [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lassign [[[lindex $sinks 0] getInst] getLocation] x y
    set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $master -net $net -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_clock_skew -net_name eco_clock_skew_net
        set net [[[lindex $sinks 0] getNet] getName]
        [[lindex $sinks 0] getNet] setSigType CLOCK
    }
    progress [format "%d flops on %s delayed by %d buffers" [llength $sinks] [lindex $key 0] $count]
}
progress [format "mean register arrival %.1f ps at SS, %d early groups" $mean [dict size $early]]

# Repair slew, hold and setup against the extracted wires
repair_design -slew_margin 10 -cap_margin 10
set split [split_clock_leaves 60]
progress "$split leaf buffers added"
repair_hold

# Route the changed nets globally before setup repair
# Rebuffering reads the global routes of a net, and on a net that hold repair had changed it stopped
# with RSZ-0074 (found route to 1 pins, expected 2).
global_route -end_incremental
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100
report_corner_slack "after the repairs"

# Legalize the new and resized cells alone
set held {}
set changed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    } else {
        incr changed
    }
}
progress "$changed new or resized cells to legalize"
detailed_placement

# Give a resized cell its old master back when legalizing took it more than 10 um away
# The north band is full, and a port buffer upsized there was moved 51 um into the south band (run A7),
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

# Reroute the nets of the new and resized cells and of every pin within 2 um of one
# A pin next to a moved cell can lose its access point while its old wire stays. A tile counts only with
# its pins near a changed cell, because in run A9 the buffers in front of the tile clock pins brought in
# all of the tiles' pins, and 93 changed cells rerouted 20,945 nets in 35 minutes and 38 GB.
set halo [expr {2 * $dbu}]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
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
# Count the detailed router's markers alone
# The incremental global route keeps congestion markers of its own in the database, and the router
# had routed through the five that it left at the clock root in run A10.
set markers 0
foreach marker_category [$block getMarkerCategories] {
    if {[$marker_category getName] eq "DRC"} { incr markers [$marker_category getMarkerCount] }
}
progress "$markers violations left by the router"
if {$markers > 0} {
    save_stage 5_3_eco_failed
    utl::error FLW 985 "$markers routing violations left; the database is kept as 5_3_eco_failed.odb"
}

save_stage 5_3_eco
