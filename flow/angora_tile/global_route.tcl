# Angora tile global route

source flow/common/session.tcl
source flow/common/reports.tcl

set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/10_hold.odb 1 {SS FF}
prepare_optimization

# Route the clock on M4 to M6, where the wires are widest
set_routing_layers -signal M2-M6 -clock M4-M6

# Route
pin_access
tee -quiet -variable route_log [list global_route -congestion_report_file $::env(BUILD_DIR)/reports/11_global_route_congestion.rpt -verbose]
set overflow [lindex [regexp -all -inline -line {^Total\s.*$} $route_log] end]
progress "global route usage and overflow: [lrange $overflow 1 end]"

# Repair against the routed wires
# Slew keeps a margin of a fifth, because the detailed routes of the widest nets raised their slew by an
# eighth over these estimates and broke the 320 ps limit.
estimate_parasitics -global_routing
report_corner_slack 11_before_repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
set ready_nets [ready_nets]
set_dont_touch $ready_nets
repair_timing -hold -hold_margin 15 -repair_tns 100 -max_buffer_percent 40
unset_dont_touch $ready_nets

# Legalize and reroute what moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/11_global_route_incremental.rpt
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 950 "$violations placement violations"
}
estimate_parasitics -global_routing

save_stage 11_global_route

# Reports
report_cells 11_global_route
report_corner_slack 11_global_route
report_clock_tree clk 11_global_route
report_stage_timing 11_global_route
