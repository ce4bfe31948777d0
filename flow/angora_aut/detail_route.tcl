# Angora cluster detailed route

source flow/angora_aut/session.tcl

progress "reading $::env(BUILD_DIR)/5_1_global_route.odb"
read_db $::env(BUILD_DIR)/5_1_global_route.odb
set reports $::env(BUILD_DIR)/reports

# Route signals on M2 to M7 and the clock on M4 to M7, as in the global route
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $reports/5_2_detail_route_drc.rpt -droute_end_iter 64 -verbose 1

# Count what the router left
set markers 0
foreach marker_category [[ord::get_db_block] getMarkerCategories] {
    incr markers [$marker_category getMarkerCount]
}
progress "$markers violations left by the router"

save_stage 5_2_detail_route
