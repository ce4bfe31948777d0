# Angora cluster global route

source flow/angora_aut/session.tcl

set ::clock_tree_built 1
load_top_corners $::env(BUILD_DIR)/4_1_clock_tree.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# Estimate clock wires as the tree stage did
# Reading the constraints sets the platform clock value of 51 ohm/um, against which the hold repair
# below saw the clocks later than the tree stage did. In run A6 it added 10,274 hold buffers to the
# 8,615 of the tree stage.
set_wire_rc -clock -layer M5

# Route signals on M2 to M7 and the clock on M4 to M7
# M1 holds the cell pins and rails, and M8 and M9 carry only power. The keep-outs keep the M1 to M5
# obstructions of the floorplan. The clock tree was built against M5 wires. Routed on M2 and M3, its
# gated branches came out later than that, and the free-running flops missed hold and port skew.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route
tee -quiet -variable route_log [list global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose]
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

# Legalize once before any buffer goes in
# insert_buffer legalizes each new cell with the detailed placer, which crashed (signal 11 in
# Opendp::pointOffMacro) when this session had not run it yet.
detailed_placement

# Delay the registers that the routed tree clocks early
# Each group of flops on a leaf net that arrives more than 25 ps ahead of the mean gets a chain of
# buffers, one for each 22 ps of lag, the delay of a lightly loaded BUFx4 at SS. Groups of more than
# eight flops get a BUFx8, since a BUFx4 gave their clock pins 61 ps of slew at SS.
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
    if {$lag > [register_lead_limit $iterm]} {
        dict lappend early [list [[$iterm getNet] getName] [expr {max(1, int(round($lag / 22.0)))}]] $iterm
    }
}
set delay_buffers 0
dict for {key sinks} $early {
    lassign $key net count
    set pins [lmap iterm $sinks { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set location [skew_buffer_location $sinks]
    set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location \
            -buffer_name route_clock_skew -net_name route_clock_skew_net
        set net [[[lindex $sinks 0] getNet] getName]
        [[lindex $sinks 0] getNet] setSigType CLOCK
        incr delay_buffers
    }
}
progress [format "mean register arrival %.1f ps at SS, %d early groups delayed by %d buffers" $mean [dict size $early] $delay_buffers]
detailed_placement

# Repair against the routed wires, then route again
# Hold is repaired against the placement estimate, because the resizer reroutes the changed nets after
# every hold buffer, which had not ended after 15 minutes. The second route and the report below show
# what is left.
repair_design -slew_margin 20 -cap_margin 20
split_clock_leaves 60
repair_timing -setup -setup_margin 20 -repair_tns 100
estimate_parasitics -placement
set ready_nets [ready_port_nets]
foreach net $ready_nets { $net setDoNotTouch 1 }
repair_hold
foreach net $ready_nets { $net setDoNotTouch 0 }
detailed_placement
check_placement -verbose
tee -quiet -variable route_log [list global_route -congestion_report_file $reports/5_1_global_route_congestion.rpt -verbose]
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
