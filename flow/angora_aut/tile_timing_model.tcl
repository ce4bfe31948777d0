# Tile timing view for one corner

set corner $::env(VIEW_CORNER)
set views $::env(TILE_VIEWS)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Read the tile
read_db $::env(TILE_ODB)

# Read the PDK Liberty files of this corner for each flavor that the tile uses
set flavors {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
        dict set flavors ${tag}VT 1
    }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach flavor [dict keys $flavors] {
    foreach family {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
        lassign [split $family _] group date
        read_liberty $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$date.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_sdc $views/angora_tile_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the routed tile's extraction, or estimate wires once the cells are placed
# The views of runs A6 to A8 were written from the routed tile with estimated wires, and a view from
# its extraction moved the out_ready setup arc by 14 ps.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![$inst isBlock]} {
        set placed 1
        break
    }
}
if {[info exists ::env(TILE_SPEF)] && $::env(TILE_SPEF) ne ""} {
    read_spef $::env(TILE_SPEF)
    puts "Parasitics from $::env(TILE_SPEF)"
} elseif {$placed} {
    estimate_parasitics -placement
    puts "Parasitics estimated from the placement"
} else {
    puts "Tile cells are not placed yet, so the view has no wire delay"
}

# Count the clock from the tile pin, because the top tree reaches it
set_clock_latency -source 0 [all_clocks]

# Propagate the clock once the tile has a clock tree
# The arcs then include the tile insertion delay, which the view also gives as its clock tree path and
# against which the top tree is balanced. Without a tree the pin drives all flops through one net,
# whose delay no tree will keep. The arcs then start at an ideal clock, and the clock tree path is set
# to zero. A tree is taken as built when no net drives more than 100 flop clock pins.
set widest 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} { set widest [expr {max($widest, [llength [$net getITerms]])}] }
}
set clock_tree [expr {$widest <= 100}]
if {$clock_tree} {
    set_propagated_clock [all_clocks]
    puts "Tile clock tree found, clock propagated"
} else {
    puts "A tile clock net reaches $widest pins without a tree, clock ideal"
}

# Write the view
set view $views/angora_tile_$corner.lib
write_timing_model -library_name angora_tile_$corner -cell_name angora_tile $view

# Zero the clock tree path of a tile without a tree
if {!$clock_tree} {
    set input [open $view r]
    set lines [split [read $input] "\n"]
    close $input
    set output [open $view w]
    set in_tree_path 0
    foreach line $lines {
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} { set in_tree_path 1 }
        if {[regexp {^\s*(timing|pin)\(} $line]} { set in_tree_path 0 }
        if {$in_tree_path} { regsub {values\("[^"]*"\)} $line {values("0.00000")} line }
        puts $output $line
    }
    close $output
    puts "Clock tree path set to zero"
}
puts "Wrote $view"

# Write the mean clock arrival of the registers, leaving out the clock gates
# The tile's port budgets count from this mean, and the top can align each tile by it. The mean is read
# after the view is written, because a view written after these arrival queries gave every output arc
# 9 to 13 ps more at SS than one written first (release 1.0's tile of run A13).
set arrivals {}
if {$clock_tree} {
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
}
set mean [expr {[llength $arrivals] ? [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] : 0.0}]
set handle [open $views/angora_tile_$corner.mean w]
puts $handle [format %.3f $mean]
close $handle
puts [format "Mean register clock arrival %.1f ps over %d registers" $mean [llength $arrivals]]
