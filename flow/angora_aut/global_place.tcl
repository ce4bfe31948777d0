# Angora cluster global placement

source flow/angora_aut/session.tcl
source flow/common/checks.tcl

load_top_stage $::env(BUILD_DIR)/2_3_grid.odb
set block [ord::get_db_block]

# Remove the fence groups for global placement
# With them, the global placer counts more fixed area in each fence than the fence holds (GPL-0302) and
# diverges (GPL-0305).
set members {}
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        dict set members [$region getName] [$group getInsts]
        odb::dbGroup_destroy $group
    }
}

# Place
global_placement -density 0.60 -pad_left 1 -pad_right 1

# Restore the groups and move stray cells into their fences
# Each fenced cell left outside its fence is moved to the nearest place inside, so that the repair below
# sees the wires that detailed placement will give. With TOP_FENCE_ENTRY set to spread, a fence's cells
# are first spread over the fence's height in the order of their heights, with equal cell width in
# every row. The placer puts the
# input register cells in the upper rows of their fences and above them, and in run A13 six rows of each
# fence ended at 80% while the lowest stayed nearly empty. Every route violation that reached the
# router's stubborn iterations lay on the rails of those rows, and those iterations took the route from
# 15 to 42.6 GB. Release 1.0 moves each cell to the nearest place (nearest).
set fence_entry $::env(TOP_FENCE_ENTRY)
if {$fence_entry ni {nearest spread}} {
    utl::error FLW 925 "TOP_FENCE_ENTRY is nearest or spread, not $fence_entry"
}
set moved 0
dict for {name insts} $members {
    set region [$block findRegion $name]
    set box [lindex [$region getBoundaries] 0]
    set group [odb::dbGroup_create $region $name]
    set ranks {}
    set width 0
    foreach entry [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] 1] }]] {
        dict set ranks [lindex $entry 0] $width
        incr width [[[lindex $entry 0] getMaster] getWidth]
    }
    foreach inst $insts {
        $group addInst $inst
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set wanted_y $y
        if {$fence_entry eq "spread"} {
            set room [expr {[$box yMax] - [$box yMin] - [$master getHeight]}]
            set wanted_y [expr {[$box yMin] + round(double([dict get $ranks $inst]) / $width * $room)}]
        }
        set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set inside_y [expr {min(max($wanted_y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
    }
}
progress "$moved fenced cells moved into their fences"

# Checks that stop the flow
# Registers with two clocks are not counted, because clk and scan_clk reach every register through the
# root mux. The grid is checked without supply pins, because the top is fed at its bumps.
estimate_parasitics -placement
check_constraints_matched
check_timing_setup {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
check_port_delays
check_supply_pins -dont_require_terminals
check_macros
finish_checks 3_1_global_place

# Repair slew, capacitance and long wires
repair_design

# Repair setup at the slow corner
report_setup_slack "before timing repair"
repair_timing -setup -repair_tns 100
report_setup_slack "after timing repair"

lassign [count_cells] logic buffers
progress "$logic logic cells and $buffers port buffers"

save_stage 3_1_global_place
