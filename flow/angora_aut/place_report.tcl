# Angora cluster placement report

source flow/angora_aut/session.tcl

load_top_stage $::env(BUILD_DIR)/3_2_detail_place.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Estimate the wires
estimate_parasitics -placement

# Summarize in ps
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
progress [format "setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
    $setup_wns $setup_tns $hold_wns $hold_tns]

lassign [count_cells] logic buffers
progress "$logic logic cells and $buffers port buffers"

# Write the worst paths of each kind
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -from [all_inputs] -to $register_inputs > $reports/place_setup_input.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -from $registers -to $register_inputs > $reports/place_setup_internal.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -from $registers -to [all_outputs] > $reports/place_setup_output.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    -from [all_inputs] -to [all_outputs] > $reports/place_setup_through.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
foreach kind {input internal output through} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack \
        -from [expr {$kind in {input through} ? [all_inputs] : $registers}] \
        -to [expr {$kind in {output through} ? [all_outputs] : $register_inputs}]] 0]
    if {$path eq ""} continue
    progress [format "worst %s path %.1f ps to %s" $kind [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

# Write the interface paths that set the budgets
# These are the configuration handshake to the pending flags under the far tiles, out_ready through the
# top to the tiles, and in_ready from the tiles to the pins.
set interface [list \
    configuration [list -from [get_ports {cfg_valid cfg_tiles[*]}]] \
    out_ready [list -from [get_ports {out_ready[*]}]] \
    in_ready [list -to [get_ports {in_ready[*]}]] \
    cfg_ready [list -to [get_ports cfg_ready]]]
file delete $reports/place_interface.rpt
foreach {name selection} $interface {
    tee -quiet -append -file $reports/place_interface.rpt \
        [list report_checks -path_delay max {*}$selection -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1]
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack {*}$selection] 0]
    if {$path eq ""} {
        utl::error FLW 951 "no $name path"
    }
    progress [format "worst %s path %.1f ps to %s" $name [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

# Draw the cells of the die and of the middle, then the grid of the middle
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set middle [list [expr {$width / 2 - 60}] 0 [expr {$width / 2 + 60}] $height]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [regexp {^(M|V)\d$} [$layer getName]]} { lappend layers [$layer getName] }
}
set pictures {place_die.png place_middle.png grid_middle.png}
foreach picture $pictures { file delete $reports/$picture }
foreach layer $layers { gui::set_display_controls "Layers/$layer" visible false }
save_image -resolution 0.5 -area [list 0 0 $width $height] $reports/place_die.png
save_image -resolution 0.08 -area $middle $reports/place_middle.png
foreach layer $layers { gui::set_display_controls "Layers/$layer" visible true }
save_image -resolution 0.08 -area $middle $reports/grid_middle.png

# Check the pictures, since save_image only warns when it fails
foreach picture $pictures {
    if {![file exists $reports/$picture]} {
        utl::error FLW 950 "no picture $reports/$picture"
    }
}
progress "wrote $pictures in $reports"
