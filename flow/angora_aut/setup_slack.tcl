# Angora cluster setup slack and tile offsets at the slow corner

source flow/angora_aut/session.tcl

# Read the wires before the constraints
# The port budgets count from a register chosen when the constraints are read, and without wires that
# register stood 30 ps after the mean (run A10).
set ::clock_tree_built 1
set input $::env(SLACK_INPUT)
progress "reading $input at the slow corner"
read_libraries
read_liberty $::env(TILE_VIEWS)/angora_tile_SS.lib
read_db $input
read_spef $::env(BUILD_DIR)/5_3_eco.spef
read_constraints
set_propagated_clock [all_clocks]
report_setup_slack "setup at the slow corner"
progress [format "hold at the slow corner: WNS %.1f ps" [sta::worst_slack -min]]

# Report each tile's flops against the top's mean
set insertion [tile_insertion_delay]
lassign [late_clock_arrivals] register_mean tile_pins
foreach entry $tile_pins {
    lassign $entry iterm arrival
    progress [format "%s flops %+.1f ps from the top's mean of %.1f ps" [[$iterm getInst] getName] \
        [expr {$arrival + $insertion - $register_mean}] $register_mean]
}

# Write the setup slack of every cell output and register input
# The hold stage reads only the fast corner, and takes its setup guard from this list.
if {[info exists ::env(SLACK_LIST)]} {
    set handle [open $::env(SLACK_LIST) w]
    set pins 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {$master eq "angora_tile" || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        set register [regexp {^(SDFH|DFF|ICG)} $master]
        foreach pin [get_pins -of_objects $cell] {
            if {!$register && [get_property $pin direction] ne "output"} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || abs($slack) > 1e6} continue
            puts $handle "[get_full_name $pin] [format %.2f $slack]"
            incr pins
        }
    }
    close $handle
    progress "setup slack of $pins pins written to $::env(SLACK_LIST)"
}
