# Angora tile hold repair

source flow/common/session.tcl
source flow/common/reports.tcl

# Load the slow and fast corners against the built tree
set ::clock_tree_built 1
load_stage $::env(BUILD_DIR)/9_cts.odb 1 {SS FF}
prepare_optimization
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_slack 9_cts

# Repair hold at both corners, then setup
# The shift paths are repaired with the functional ones, because the flow constraints leave scan_en
# free. The margin covers the 4 to 6 ps by which hold inside the tile reads worse in flat timing of
# the top, and the 8 ps of hold slack that the fast corner lost from here to the extracted layout.
# Most of the repairs are on scan paths between neighbouring flops on different leaves, and at 20 ps
# they took more buffers than the resizer allows by default (RSZ-0060 after 4,506).
set hold_margin 15

# Keep hold buffers off the ready nets, so that they go on the branches to the valid flops and stay
# out of the clock-gate enables. A buffer at the pin cost the enables 20 ps.
if {$::env(TILE_READY_HOLD) eq "fork"} {
    progress "[branch_ready_nets] ready nets gave their other loads a buffer"
    estimate_parasitics -placement
}
set ready_nets [ready_nets]
progress "[llength $ready_nets] ready nets kept free of hold buffers"
set_dont_touch $ready_nets
repair_timing -hold -hold_margin $hold_margin -repair_tns 100 -max_buffer_percent 40
unset_dont_touch $ready_nets
repair_timing -setup -repair_tns 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 950 "$violations placement violations"
}
estimate_parasitics -placement

save_stage 10_hold

# Reports
report_cells 10_hold
report_corner_slack 10_hold
report_stage_timing 10_hold
