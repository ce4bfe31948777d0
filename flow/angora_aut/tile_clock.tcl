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

# Read the tile's insertion delay, the larger of rise and fall of its clock tree path, from its slow view
set handle [open $::env(TILE_VIEWS)/angora_tile_SS.lib]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([^"]+)"\)} $view -> rise fall]} {
    utl::error FLW 990 "no clock tree path in the tile's slow view"
}
set insertion [expr {max($rise, $fall)}]

# Compare each tile's flops with the top's flops at SS
# The branch was balanced against M5 wires at the clock tree stage, and routed on M4 to M7 it reached
# the tile pins 50 to 110 ps sooner, which cost the out_ready paths into the tiles 86 ps of setup.
# Each tile gets its own chain of buffers in front of its clock pin, one for each 25 ps that its flops
# come ahead of the mean of the top's flops.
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
set register_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
progress [format "top flops at %.1f ps late mean, tile insertion %.1f ps" $register_mean $insertion]

global_route -start_incremental
foreach entry $tile_pins {
    lassign $entry iterm arrival
    set tile [$iterm getInst]
    set count [expr {max(0, int(round(($register_mean - $arrival - $insertion) / 25.0)))}]
    progress [format "%s: clock pin at %.1f ps, flops at %.1f ps, %d buffers" [$tile getName] $arrival [expr {$arrival + $insertion}] $count]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 2.0}]
    set pin [string cat [$tile getName] / clk]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $pin] \
            -location [list $x $y] -buffer_name tile_clock_delay -net_name tile_clock_delay_net
        [$iterm getNet] setSigType CLOCK
    }
}

# Legalize the new buffers alone and route their nets
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match tile_clock_delay* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
set rerouted {}
foreach inst [$block getInsts] {
    if {![string match tile_clock_delay* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouted [$net getName] $net }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
progress "[dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/5_4_tile_clock_congestion.rpt
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_4_tile_clock_drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
foreach marker_category [$block getMarkerCategories] {
    incr markers [$marker_category getMarkerCount]
}
progress "$markers violations left by the router"
if {$markers > 0} {
    save_stage 5_4_tile_clock_failed
    utl::error FLW 992 "$markers routing violations left; the database is kept as 5_4_tile_clock_failed.odb"
}
save_stage 5_4_tile_clock
