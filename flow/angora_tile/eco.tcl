# Angora tile ECO on the filled layout

source flow/common/session.tcl
source flow/common/reports.tcl

# Read the extraction before the constraints where TILE_WIRES_FIRST is 1
# The port budgets count from the register at the mean clock arrival, which is chosen when the
# constraints are read. Without the wires it stood 11.7 ps early in run T4-2, and the flow read that
# much more setup slack than sign-off. Release 1.0 keeps the old order, so that its layout stays as
# released.
set ::clock_tree_built 1
if {$::env(TILE_WIRES_FIRST)} {
    load_stage $::env(BUILD_DIR)/13_fill.odb 0 {SS FF}
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(BUILD_DIR)/13_fill.spef
    }
    read_constraints
    prepare_optimization
} else {
    load_stage $::env(BUILD_DIR)/13_fill.odb 1 {SS FF}
    prepare_optimization
    foreach corner {SS FF} {
        read_spef -corner $corner $::env(BUILD_DIR)/13_fill.spef
    }
}
report_corner_slack 14_eco_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_insts {}

# Margins in ps
# Endpoints within 15 ps are treated, because the flow timing of the filled tile read 10 ps more setup
# slack than the sign-off run on the same layout. A removed hold buffer must leave 15 ps of hold,
# which covers the few ps by which flat timing across both levels reads hold inside the tile worse.
# The slew limit of the kit is 320 ps, and a net is split from 300 ps on.
set setup_margin 15.0
set hold_margin 15.0
set slew_target 300.0

# Find hold buffers that sit on near-failing setup paths
# A buffer is removed when the endpoints behind it keep the hold margin without its delay at either corner.
# The paths are read out first, because a property query on a pin can free the path objects.
set candidates {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $setup_margin] {
    set endpoint [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        if {[string match hold*/Y $name]} { lappend candidates [list [file dirname $name] $endpoint] }
    }
}
set removals {}
foreach candidate $candidates {
    lassign $candidate name endpoint
    if {[lsearch -exact $removals $name] >= 0} continue
    set output [get_pins $name/Y]
    set delay [expr {[get_property $output arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
    set left [expr {[get_property $output slack_min] - $delay}]
    if {$left >= $hold_margin} {
        lappend removals $name
        progress [format "hold buffer %s on a setup path to %s: %.1f ps of hold slack would remain" $name $endpoint $left]
    } else {
        progress [format "hold buffer %s on a setup path to %s is kept: %.1f ps of hold slack would remain" $name $endpoint $left]
    }
}

# Find the nets whose load slew is near the limit
set slow_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 24} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $slew_target} {
        lappend slow_nets [$net getName]
        progress [format "net %s with %d pins reaches %.1f ps of slew" [$net getName] [llength [$net getITerms]] $worst]
    }
}
if {![llength $removals] && ![llength $slow_nets]} {
    progress "nothing to change"
}

remove_fillers
global_route -start_incremental

# Remove the hold buffers
# Call remove_buffers only with a list, because without names it removes all buffers. Where
# TILE_HOLD_REMOVAL is reconnect, each buffer is deleted and its loads are moved to its input net
# instead. The global route then routes the joined net again, whereas remove_buffers joins the routes
# of the two nets, and on the derivative's first clean run that join stopped the stage with GRT-0703
# on three of eight buffers.
if {$::env(TILE_HOLD_REMOVAL) ni {merge reconnect}} {
    utl::error FLW 933 "TILE_HOLD_REMOVAL is merge or reconnect, not $::env(TILE_HOLD_REMOVAL)"
}
if {[llength $removals] && $::env(TILE_HOLD_REMOVAL) eq "merge"} {
    remove_buffers {*}$removals
}
if {$::env(TILE_HOLD_REMOVAL) eq "reconnect"} {
    foreach name $removals {
        set inst [$block findInst $name]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} { lappend loads $iterm }
        }
        if {[llength [$output getBTerms]] > 0} { utl::error FLW 933 "$name drives a port and is not removed" }
        odb::dbInst_destroy $inst
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbNet_destroy $output
        progress "removed $name, [llength $loads] loads moved to [$input getName]"
    }
}

# Move the far half of each slow net's loads behind a new buffer at their centre
# The wire sets these slews, not the driver. A larger driver left the slew at each load pin unchanged.
foreach name $slow_nets {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
    }
    set far [lrange [lsort -real -index 0 $loads] [expr {[llength $loads] / 2}] end]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
        set iterm [lindex $load 1]
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $far]
    set location [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $pins -location $location \
        -buffer_name eco_split -net_name eco_split_net

    # Find the new buffer through a load, since the resizer numbers its name
    set buffer [[[[lindex $far 0 1] getNet] getFirstOutput] getInst]
    lappend changed_insts [$buffer getName]
    progress "moved $count loads of $name to [$buffer getName]"
}

# Repair setup by sizing and threshold swaps where TILE_ECO_SETUP is 1
# The ECO of release 1.0 only removes hold buffers and splits slow nets. At four networks the paths from
# out_ready into the clock gate enables still missed by 3.2 ps after that (run T4-3).
if {$::env(TILE_ECO_SETUP)} {
    set masters {}
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
    repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed_insts $name
            incr resized
        }
    }
    progress "$resized cells resized or swapped for setup"
    report_corner_slack 14_eco_resized
}

# Legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed_insts [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 981 "$violations placement violations after the changes"
}

# Route every signal net again along its guides
# Rerouting only the touched nets left pins of untouched neighbours without an access point (DRT-1231)
# and then stopped the router in post-processing (DRT-0206). The clock nets keep their wires.
set destroyed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
progress "removed the wires of $destroyed signal nets"
global_route -end_incremental -congestion_report_file [report_path 14_eco_congestion.rpt]

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc [report_path 14_eco_drc.rpt] -or_seed $::env(OR_SEED) -verbose 1
set report [open [report_path 14_eco_drc.rpt]]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
progress "$violations routing violations, see reports/14_eco_drc.rpt"
check_antennas -report_file [report_path 14_eco_antennas.rpt]
if {$violations > 0} {
    save_stage 14_eco_failed
    utl::error FLW 980 "$violations routing violations left; the database is kept as 14_eco_failed.odb"
}

# Fill and connect
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 950 "$violations placement violations"
}

save_stage 14_eco
write_def $::env(BUILD_DIR)/14_eco.def
write_verilog -remove_cells [get_lib_cells {FILLER* TAPCELL*}] $::env(BUILD_DIR)/14_eco.v
progress "wrote $::env(BUILD_DIR)/14_eco.def and 14_eco.v"
report_cells 14_eco
