# Angora cluster global route

source flow/angora_aut/session.tcl

set ::clock_tree_built 1
load_top_corners $::env(BUILD_DIR)/4_1_clock_tree.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Signals and the clock route on M2 to M7
# M1 holds the cells' pins and rails, and M8 and M9 carry power alone. The keep-outs keep the M1 to M5
# obstructions of the floorplan.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route
tee -quiet -variable route_log {global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose}
set total [lindex [regexp -all -inline -line {^Total\s.*$} $route_log] end]
progress "global route usage and overflow H / V: [lrange $total 3 end]"
set summary [open $reports/5_1_global_route_usage.txt w]
foreach line [split $route_log "\n"] {
    if {[regexp {^(M\d|Total)\s} $line] || [regexp {^Layer\s} $line]} { puts $summary $line }
}
close $summary

# Time against the routed wires
estimate_parasitics -global_routing
report_corner_slack "after global route"

# Repair against the routed wires, then route again
# Hold is repaired against the placement estimate, because the resizer reroutes the changed nets after
# every hold buffer, which had not ended after 15 minutes. The second route and the report below show
# what is left.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
estimate_parasitics -placement
repair_hold
detailed_placement
check_placement -verbose
tee -quiet -variable route_log {global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose}
set total [lindex [regexp -all -inline -line {^Total\s.*$} $route_log] end]
progress "second global route usage and overflow H / V: [lrange $total 3 end]"
estimate_parasitics -global_routing
report_corner_slack "after repair at global route"

# Write the worst paths
tee -quiet -file $reports/5_1_global_route_timing.rpt {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/5_1_global_route_timing.rpt {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $reports/5_1_global_route_timing.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

lassign [count_cells] logic buffers
progress "$logic logic cells and $buffers port buffers"

save_stage 5_1_global_route
