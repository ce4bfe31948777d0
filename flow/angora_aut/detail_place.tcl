# Angora cluster detailed placement

source flow/angora_aut/session.tcl

load_top_stage $::env(BUILD_DIR)/3_1_scan.odb
set block [ord::get_db_block]

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that fenced cells lie inside their fence
set strays 0
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    foreach inst [concat {*}[lmap group [$region getGroups] { $group getInsts }]] {
        set bbox [$inst getBBox]
        if {[$bbox xMin] < [$box xMin] || [$bbox xMax] > [$box xMax] || [$bbox yMin] < [$box yMin] || [$bbox yMax] > [$box yMax]} {
            incr strays
        }
    }
}
if {$strays > 0} {
    utl::error FLW 940 "$strays cells lie outside their fence"
}
progress "every fence holds its own cells"

save_stage 3_2_detail_place
