# Angora tile clock tree

source flow/common/session.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl
source flow/common/resynth.tcl

load_stage $::env(BUILD_DIR)/8_detail_place.odb
prepare_optimization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# Estimate the clock wires on M5
# The platform clock wire is 51 ohm/um, nearly three times that of M5, and would oversize the tree.
set_wire_rc -clock -layer M5

# Find the clock gates
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Cluster each gate's registers under leaf buffers, and drive a gate's leaves from one buffer
# The enables from out_ready are checked at the clock pins of the gates, which lie ahead of their
# registers by the depth of the gated branch. The stock tree builder put three buffer levels under
# each gate, which cost that path about 30 ps more than the two levels used here. Each driver is
# placed a quarter of the way from its gate to its leaves. With the drivers beside the gates, the
# three drivers of the output rows caused the worst supply drop in the tile (3.9 mV on VSS). With the
# drivers halfway, the longer wire driven by the gate cost the enables 14 ps.
set leaf_limit 30
set leaf_count 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set leaves {}
    foreach cluster [bisect_clusters [clock_sinks $gated_net] $leaf_limit] {
        lappend leaves [insert_clock_buffer clock_leaf_$leaf_count BUFx12_ASAP7_75t_L $gated_net $cluster {*}[centroid $cluster]]
        incr leaf_count
    }
    if {[llength $leaves] == 1} continue
    set inputs [lmap leaf $leaves { buffer_sink $leaf }]
    lassign [centroid $inputs] leaves_x leaves_y
    lassign [$gate getLocation] x y
    set x [expr {0.75 * $x / $dbu + 0.25 * $leaves_x}]
    set y [expr {0.75 * $y / $dbu + 0.25 * $leaves_y}]
    insert_clock_buffer clock_driver_$leaf_count BUFx16f_ASAP7_75t_L $gated_net $inputs $x $y
}
progress "[llength $gates] clock gates drive $leaf_count leaf buffers"

# Branch the clock to the south and north halves of the tile
# Each branch feeds the clock gates of its half and the free-running registers there.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set branches {}
foreach half {south north} {
    set members {}
    foreach sink [clock_sinks $clock_net] {
        set in_south [expr {[lindex $sink 1] < $middle}]
        if {($half eq "south") == $in_south} { lappend members $sink }
    }
    if {![llength $members]} continue
    lappend branches [insert_clock_buffer clock_branch_$half BUFx12_ASAP7_75t_L $clock_net $members {*}[centroid $members]]
}

# Drive the branches from a root buffer beside the clock pin
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[$core yMin] / double($dbu)}]
insert_clock_buffer clock_root BUFx16f_ASAP7_75t_L $clock_net [lmap branch $branches { buffer_sink $branch }] $root_x $root_y

# Legalize the tree
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the groups that arrive early: the free-running registers of each branch, and the small gated
# groups, which have a single leaf
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] { dict set clock_pins [sta::sta_to_db_pin $pin] $pin }
set target [mean_arrival [dict values $clock_pins]]
set groups {}
foreach branch $branches {
    set free {}
    foreach sink [clock_sinks [[$branch findITerm Y] getNet]] {
        set inst [[lindex $sink 2] getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} {
            lappend free $sink
            continue
        }
        set loads [lsearch -all -inline -not [[[$inst findITerm GCLK] getNet] getITerms] [$inst findITerm GCLK]]
        set registers [clock_sinks [[[[lindex $loads 0] getInst] findITerm Y] getNet]]
        if {[llength $loads] == 1 && [llength $registers]} { lappend groups [list $branch [list $sink] $registers] }
    }
    if {[llength $free]} { lappend groups [list $branch $free $free] }
}

# Delay each early group to the mean arrival of all registers
# The free-running registers must sit near the mean like the other registers at ports, because they
# drive in_ready and out_valid. The clock gate of a small group then also sees its enable later.
set delay_count 0
foreach group $groups {
    lassign $group branch moved registers
    set branch_net [[$branch findITerm Y] getNet]
    set pins [lmap sink $registers { dict get $clock_pins [lindex $sink 2] }]
    set where [centroid $moved]
    while {[mean_arrival $pins] < $target - 6.0} {
        if {[incr delay_count] > 40} {
            utl::error FLW 960 "the early clock groups need more than 40 delay buffers"
        }
        set delay [insert_clock_buffer clock_delay_$delay_count BUFx4_ASAP7_75t_L $branch_net $moved {*}$where]
        set moved [list [buffer_sink $delay]]
        detailed_placement
        estimate_parasitics -placement
    }
}
progress [format "mean register arrival %.1f ps, %d delay buffers ahead of %d early groups" $target $delay_count [llength $groups]]

# Read the constraints again, so that the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Map the logic ahead of the clock-gate enables again, for delay
# The clock pin of each gate lies ahead of its registers by the depth of its branch, and the enables
# come from out_ready through the advance, which synthesis mapped for area like any other logic. The
# cells within margin ps of failing in the fan-in of the enables are mapped again by ABC and replace
# the old cone.
set margin 30
set ends {}
foreach gate $gates {
    set enable [$gate findITerm ENA]
    if {[get_property [sta_pin $enable] slack_max] < $margin} { lappend ends $enable }
}
set cone [critical_cone $ends $margin]
set work $::env(BUILD_DIR)/enable_logic
file mkdir $work
lassign [write_cone $cone $ends $work/cone.v] inputs outputs
map_cone $work/cone.v $work/cone_mapped.v
lassign [replace_cone $cone $ends $inputs $outputs [read_mapped $work/cone_mapped.v] enable_logic] created removed
progress "[llength $ends] enables: $removed cells of their cone replaced by [llength $created]"
detailed_placement
estimate_parasitics -placement

# Repair setup against the propagated clock, with margin for the routed wires
repair_timing -setup -setup_margin 20 -repair_tns 100
global_connect

# Legalize
detailed_placement
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
    utl::error FLW 950 "$violations placement violations"
}
estimate_parasitics -placement

save_stage 9_cts

# Reports
report_cells 9_cts
report_clock_tree clk 9_cts
report_stage_timing 9_cts
