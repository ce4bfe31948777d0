# Angora cluster tile clock branch against the routed wires

source flow/angora_aut/session.tcl

set ::clock_tree_built 1
load_top_corners $::env(BUILD_DIR)/5_3_eco.odb
foreach corner {slow fast} {
    read_spef -corner $corner $::env(BUILD_DIR)/5_3_eco.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
report_corner_slack "before the branch delay"

# Trim each tile's clock pin against the routed wires
# The ECO aligned the tiles before its repairs, against its estimates of the wires that it changed.
# What remains after its routing is trimmed here in steps of 12 to 21 ps, and a tile within 6 ps of the
# aim gets nothing.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
set added [align_tile_clocks]
progress "$added buffers in front of the tile clock pins"
if {$added == 0} {
    global_route -end_incremental
    save_stage 5_4_tile_clock
    exit
}

# Legalize the new buffers alone and route their nets
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Reroute the nets of the new buffers and of every pin within 2 um of one
# In run A9 the router stopped with DRT-1231 on the scan enable pin of a reset copy beside a new buffer,
# whose old wire had stayed. A tile counts only with its pins near a buffer, since all of its pins would
# bring in some 4,000 nets.
set halo [expr {2 * $dbu}]
set areas {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box area} {
    lassign $area x_low y_low x_high y_high
    expr {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high}
}
set rerouted {}
foreach inst [$block getInsts] {
    foreach area $areas {
        if {![overlaps [$inst getBBox] $area]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$inst isBlock] && ![overlaps [$iterm getBBox] $area]} continue
            dict set rerouted [$net getName] $net
        }
        if {![$inst isBlock]} break
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
progress "[dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_4_tile_clock_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7

# Route, and route again without the wires of a cell whose pin lost its access point
# In run A9 the router stopped twice with DRT-1231 on the scan enable pin of tile 5's reset copy, 11 um
# from the nearest new buffer and on a net that the stage had not touched.
for {set attempt 1} {1} {incr attempt} {
    set route_log ""
    set command [list detailed_route -output_drc $reports/5_4_tile_clock_drc.rpt -droute_end_iter 64 -verbose 1]
    set failed [catch {tee -variable route_log $command} message]
    if {!$failed} break
    set found [regexp {Pin (\S+)/\S+ does not have access point} $route_log -> name]
    if {$attempt == 3 || !$found || [set inst [$block findInst $name]] eq "NULL"} {
        error "detailed_route failed: $message"
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
    progress "attempt $attempt stopped at $name, $cleared of its nets to route again"
}
# Count the detailed router's markers alone
# The incremental global route keeps congestion markers of its own in the database, and the router
# had routed through the five that it left at the clock root in run A10.
set markers 0
foreach marker_category [$block getMarkerCategories] {
    if {[$marker_category getName] eq "DRC"} { incr markers [$marker_category getMarkerCount] }
}
progress "$markers violations left by the router"
if {$markers > 0} {
    save_stage 5_4_tile_clock_failed
    utl::error FLW 992 "$markers routing violations left; the database is kept as 5_4_tile_clock_failed.odb"
}
save_stage 5_4_tile_clock
