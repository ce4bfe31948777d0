# Angora cluster clock tree

source flow/angora_aut/session.tcl

load_top_corners $::env(BUILD_DIR)/3_2_detail_place.odb
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Estimate clock wires on M5
# The platform clock wire value (51 ohm/um) is that of the lowest layers, and a tree sized for it is
# deeper and later than one on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Disconnect the tile clock pins from the root net
# The tree builder puts hardened blocks and clock gates on one macro tree and the free flops on another.
# With the tiles on it, the tile pins came about 1 ns after the top flops, and the input registers
# spread over 100 ps, which hold repair could not fix. The tree is built for the flops and clock gates
# only, and the tiles get a separate branch below.
set block_clocks {}
foreach tile [tiles_in_order] {
    set iterm [$tile findITerm clk]
    lappend block_clocks [list $tile $iterm]
    $iterm disconnect
}
progress "[llength $block_clocks] tile clock pins taken off the root net"

# Build the tree below the root mux, to the top flops and clock gates
# Leaf clusters are limited to 30 um, because with the default span the free-running flops of two input
# registers shared one leaf net 150 um long, whose far pins saw 198 ps of clock slew at TT.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_max_diameter 30 -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set insertion [tile_insertion_delay]

# Build a separate tile branch from the root
# The eight tile pins are one tile pitch apart along the row, and a binary tree of buffers over them is
# balanced by its shape. Each group of pins gets one buffer at its middle, fed from the middle of the
# group above, with a repeater halfway along any wire over 150 um. The branch starts at the root mux,
# ahead of the top tree, because the tree inside each tile must come ahead of the top flops by the tile
# insertion delay.
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branch_y [expr {[lindex [[lindex [tiles_in_order] 0] getOrigin] 1] - 2 * [$branch_master getHeight]}]
set branch_buffers 0

# TOP_TILE_BRANCH is plain in release 1.0. The derivative sets buffered, which gives each tile pin a
# buffer of its own, so that every long wire of the branch is a clock net between buffers. In run A13
# the wires into the tile pins were timed as signal nets, because a tile's clock pin counts as a
# register's clock pin. Spaced is buffered with a spacing rule on the long wires (see below).
set branch_style $::env(TOP_TILE_BRANCH)
if {$branch_style ni {plain buffered spaced}} {
    utl::error FLW 924 "TOP_TILE_BRANCH is plain, buffered or spaced, not $branch_style"
}

proc branch_buffer {name input_net x} {
    global block branch_master branch_y branch_buffers
    set buffer [odb::dbInst_create $block $branch_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x)}] $branch_y
    $buffer setPlacementStatus PLACED
    incr branch_buffers
    return $net
}

proc build_branch {name input_net input_x pins} {
    global dbu branch_style
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins])}]
    if {abs($x - $input_x) > 150 * $dbu} {
        set input_net [branch_buffer ${name}_repeater $input_net [expr {($x + $input_x) / 2}]]
    }
    set net [branch_buffer $name $input_net $x]
    if {[llength $pins] <= 2} {
        set index 0
        foreach pin $pins {
            if {$branch_style ne "plain"} {
                [lindex $pin 0] connect [branch_buffer ${name}_pin$index $net [lindex $pin 1]]
            } else {
                [lindex $pin 0] connect $net
            }
            incr index
        }
        return
    }
    set half [expr {[llength $pins] / 2}]
    build_branch ${name}_0 $net $x [lrange $pins 0 [expr {$half - 1}]]
    build_branch ${name}_1 $net $x [lrange $pins $half end]
}

set pins {}
foreach entry $block_clocks {
    set box [[lindex $entry 1] getBBox]
    lappend pins [list [lindex $entry 1] [expr {([$box xMin] + [$box xMax]) / 2.0}]]
}
set root_net [[[$block findInst root_mux/select_cell] findITerm Y] getNet]
set root_x [lindex [[$block findInst root_mux/select_cell] getLocation] 0]
build_branch tile_clock $root_net $root_x [lsort -real -index 1 $pins]
progress "$branch_buffers buffers in the tile clock branch"

# Keep other nets a track away from the long wires of the branch
# All branch wires run on M4 along the one row of branch buffers, and each child net overlaps its
# parent. In run A4-6 the router put them on neighbouring tracks, where each long net coupled 7 to
# 18 fF to its siblings, and the tiles were clocked 24 to 66 ps later than estimated. Three times the
# minimum spacing leaves a free track on each side. Five times would not fit between the via stacks
# of the grid's rails in a row, and in run A4-7 it sent the wires down to M2 under every stack. The
# delay chain at the root and the stubs into the tile pins are short and stay on default rules,
# because a rule on the chain's stacked buffers stopped the global route in run A4-3.
if {$branch_style eq "spaced"} {
    create_ndr -name tile_branch -spacing {M4:M7 *3}
    set spaced_nets 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match tile_clock* $name] || [string match *_pin* $name]} continue
        assign_ndr -ndr tile_branch -net $name
        incr spaced_nets
    }
    progress "$spaced_nets branch nets get the spacing rule"
}

global_connect
detailed_placement
estimate_parasitics -placement

# Split the leaves that span more than 40 um
set split [split_clock_leaves 40]
progress "$split leaf buffers added"
detailed_placement
estimate_parasitics -placement

# Delay the registers that the tree clocks early
# Free-running flops, such as the reset, block and full flags of each tile, are on short branches and
# came 66 ps ahead of the mean arrival, which is set by the 3,600 flops behind the row clock gates. This
# broke the port skew limit (5% of the period), and the long leaf wires to them gave 190 ps of clock
# slew. Each round places one buffer beside the early flops of a leaf net, until no flop is more than
# 25 ps early. Groups of more than eight flops get a BUFx8, as in the later stages, because in run A10 a
# BUFx4 in front of 30 row flops gave their clock pins 76 ps of slew at SS.
# The pending flags may lead the mean by TOP_FLAG_LEAD at most. The derivative sets 0 ps, because the
# configuration broadcast to the outer tiles loses whatever the flag's clock leads.
set flag_lead $::env(TOP_FLAG_LEAD)
set delay_buffers 0
for {set round 0} {$round < 6} {incr round} {
    set_case_analysis 0 [get_ports test_mode]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} { lappend arrivals [list [get_full_name $pin] [sta::sta_to_db_pin $pin] $arrival] }
    }
    unset_case_analysis [get_ports test_mode]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 2 }]] / [llength $arrivals]}]
    set early {}
    foreach entry $arrivals {
        lassign $entry name iterm arrival
        set lead [expr {[string match *pending_q* $name] ? $flag_lead : 25.0}]
        if {$arrival >= $mean - $lead} continue
        dict lappend early [[$iterm getNet] getName] [list $name $iterm]
    }
    if {![dict size $early]} break
    dict for {net sinks} $early {
        set x 0
        set y 0
        set pins {}
        foreach sink $sinks {
            lassign $sink name iterm
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
        set master [expr {[llength $pins] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        insert_buffer -buffer_cell $master -net $net -load_pins $pins -location $location \
            -buffer_name clock_skew_buffer -net_name clock_skew_net
        incr delay_buffers
    }
    progress [format "round %d: %d early leaf groups delayed, mean arrival %.1f ps" $round [dict size $early] $mean]
    detailed_placement
    estimate_parasitics -placement
}
foreach net [$block getNets] {
    if {[string match clock_skew_net* [$net getName]]} { $net setSigType CLOCK }
}
progress "$delay_buffers buffers delay early registers"
report_cts -out_file $reports/4_1_clock_tree_cts.rpt

# Balance the tile branch against the top tree
# The long wires of the branch run on M4 in open channels. The extraction of run A7 read 18.9 ohm/um
# and 0.114 fF/um there, two thirds of the M5 capacitance, and with the M5 values the branch came out
# 60 ps later than extracted. The top tree, whose short leaves run among the cells, came within 16 ps
# of its extraction with the M5 values. Each part is therefore timed with its own values here. The
# balance is done after the leaf split and the early-register buffers, because in run A9 these moved the
# top mean 45 ps later and left the tiles that much early after routing.
# The buffered branch is timed with 0.095 fF/um, which its wires measure without a coupled neighbour
# (0.080 to 0.097 fF/um in run A13). The 0.114 fF/um of the plain branch is a coupled net's value.
set branch_capacitance [expr {$branch_style eq "plain" ? 0.114 : 0.095}]
proc tile_pin_arrivals {} {
    set_wire_rc -clock -resistance 0.0189 -capacitance $::branch_capacitance
    estimate_parasitics -placement
    set arrivals [lmap entry [lindex [late_clock_arrivals] 1] { lindex $entry 1 }]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return $arrivals
}

proc branch_lag {} {
    global insertion
    set tile_pins [tile_pin_arrivals]
    set register_mean [lindex [late_clock_arrivals] 0]
    set tile_flops [expr {[tcl::mathop::+ {*}$tile_pins] / [llength $tile_pins] + $insertion}]
    progress [format "tile flops at %.1f ps, top flops at %.1f ps late mean" $tile_flops $register_mean]
    return [expr {$tile_flops - $register_mean}]
}

# Put a chain of buffers, one for each 20 ps of lag, in front of the later part
# When the branch is late, the other loads of the root net are delayed, and when it is early, the
# branch itself is delayed.
proc delay_chain {name loads length} {
    global block branch_master root_net
    set root [$block findInst root_mux/select_cell]
    lassign [$root getLocation] x y
    set net $root_net
    for {set index 0} {$index < $length} {incr index} {
        set buffer [odb::dbInst_create $block $branch_master ${name}_buffer_$index]
        set next [odb::dbNet_create $block ${name}_$index]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $next
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    global_connect
    detailed_placement
}

set lag [branch_lag]
set chain_length [expr {int(round(abs($lag) / 20.0))}]
set branch_loads {}
set tree_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match tile_clock* [[$iterm getInst] getName]]} {
        lappend branch_loads $iterm
    } else {
        lappend tree_loads $iterm
    }
}
if {$lag > 0} {
    progress "$chain_length buffers to add at the root of the top's tree"
    delay_chain root_delay $tree_loads $chain_length
} else {
    progress "$chain_length buffers to add at the root of the tile branch"
    delay_chain tile_clock_head $branch_loads $chain_length
}
if {$chain_length > 0} {
    progress [format "after the chain the tile flops come %.1f ps after the top's" [branch_lag]]
}

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival of the registers. Reading the constraints also
# resets the clock wire values, which are set back to M5 for the repair below.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corner_slack "after the tree"

# Report latency and skew of the top registers and the tile pins
proc report_tree {stage} {
    global reports
    # Write only the latencies, because report_clock_skew crashes on this tree (signal 11 in ClkSkews).
    tee -quiet -file $reports/${stage}_clock.rpt {report_clock_latency -digits 1}
    set arrivals [tile_pin_arrivals]
    set_case_analysis 0 [get_ports test_mode]
    set registers {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne "angora_tile"} { lappend registers [get_property $pin arrival_max_rise] }
    }
    progress [format "late clock arrival at the slow corner: top flops %.1f to %.1f ps, tile clock pins %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    progress [format "tile flops at %.1f to %.1f ps, with the tile view's insertion delay of %.1f ps" \
        [expr {[tcl::mathfunc::min {*}$arrivals] + $::insertion}] [expr {[tcl::mathfunc::max {*}$arrivals] + $::insertion}] $::insertion]
    progress [format "mean register clock arrival, midway between early and late: %.1f ps slow, %.1f ps fast" \
        [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
    unset_case_analysis [get_ports test_mode]
}
report_tree 4_1_clock_tree

# Repair setup, then hold at both corners
# Hold is repaired for the functional and shift paths in one run, because the flow constraints leave
# test_mode and scan_en free.
repair_timing -setup -setup_margin 10 -repair_tns 100
report_corner_slack "after setup repair"

# Each input row bit needs hold buffers, because its minimum input delay of 0 counts from the mean
# arrival, while the late clock of its flop, with the 5% derate on the tree, arrives some 50 to 100 ps
# after it.
repair_hold
report_corner_slack "after hold repair"

# Legalize the tree, repair and hold buffers
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corner_slack "after legalization"
report_tree 4_1_clock_tree_legalized

lassign [count_cells] logic buffers
progress "$logic logic cells and $buffers port buffers"

save_stage 4_1_clock_tree
