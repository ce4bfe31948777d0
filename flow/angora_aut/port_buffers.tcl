# Angora cluster port buffers

source flow/angora_aut/session.tcl

load_top_stage $::env(BUILD_DIR)/2_1_floorplan.odb
set block [ord::get_db_block]
lassign [count_cells] logic_before buffers_before
progress "$logic_before logic cells and $buffers_before port buffers before buffering"

# Buffer the ports
set buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Return 1 when a buffer stands between the port and everything else on its net
proc port_is_buffered {bterm} {
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} { return 0 }
    return [string match BUFx* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

# Buffer the clocks and the inputs under case analysis, which buffer_ports skips
# The top-level scan inputs reach no cell until the chains are stitched, and are buffered then.
set unloaded {}
foreach bterm [$block getBTerms] {
    if {[llength [[$bterm getNet] getITerms]] == 0} {
        lappend unloaded [$bterm getName]
        continue
    }
    if {[port_is_buffered $bterm]} continue
    set name [$bterm getName]
    insert_buffer -buffer_cell $buffer_cell -net [[$bterm getNet] getName] -buffer_name port_buffer_$name
    progress "buffered $name"
}

# Check the port buffers
set unbuffered {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $unloaded} continue
    if {![port_is_buffered $bterm]} { lappend unbuffered [$bterm getName] }
}
if {[llength $unbuffered] > 0} {
    utl::error FLW 930 "[llength $unbuffered] ports without a buffer: [lrange $unbuffered 0 9]"
}

# Put each port buffer into the fence of the cells on its other side, when they share one
set joined 0
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $unloaded} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set groups {}
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq [$bterm getNet] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $buffer} continue
            dict set groups [[$other getInst] getGroup] 1
        }
    }
    set groups [dict keys $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
        $groups addInst $buffer
        incr joined
    }
}
progress "$joined port buffers joined a fence"

lassign [count_cells] logic buffers
progress "$logic logic cells and $buffers port buffers, [llength $unloaded] ports without a load: $unloaded"

save_stage 2_2_port_buffers
