# Session setup for the top's own stages

source flow/common/session.tcl

# Read the kit, the tile's slow view, the database and the constraints
# The repairs get the platform's list of cells to leave alone, as in the stock flow, and DFFHQx4, which
# has no scan twin.
proc load_top_stage {db_file} {
    progress "reading $db_file"
    read_libraries
    read_liberty $::env(TILE_VIEWS)/angora_tile_SS.lib
    read_db $db_file
    read_constraints
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}

# Tile instances in the order of their generate index
proc tiles_in_order {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "angora_tile"} continue
        if {![regexp {^tiles\\\[(\d+)\\\]\.} [$inst getName] -> index]} {
            utl::error FLW 920 "tile [$inst getName] has no generate index in its name"
        }
        lappend found [list $index $inst]
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Standard cells split into port buffers and the rest, leaving out the tiles and physical cells
proc count_cells {} {
    set block [ord::get_db_block]
    set port_nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net ne "NULL"} { dict set port_nets [$net getName] 1 }
    }
    set buffers 0
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {WELLTAP|SPACER|ENDCAP} [$master getType]]} continue
        set at_port 0
        if {[regexp {^(BUFx|HB)} [$master getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [dict exists $port_nets [$net getName]]} { set at_port 1 }
            }
        }
        if {$at_port} { incr buffers } else { incr logic }
    }
    return [list $logic $buffers]
}

# Setup slack in ps
proc report_setup_slack {label} {
    progress [format "%s: setup WNS %.1f ps, TNS %.1f ps" $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}

# Read the slow and fast corners, each with the tile's view of the same corner, for the stages that
# repair hold
proc load_top_corners {db_file} {
    global platform_dir
    progress "reading $db_file at the slow and fast corners"
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT SLVT} {
            foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*]] {
                read_liberty -corner $corner $lib
            }
        }
        read_liberty -corner $corner $::env(TILE_VIEWS)/angora_tile_$tag.lib
    }
    read_db $db_file
    read_constraints
    set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
}

# Setup and hold at each corner, in ps
proc report_corner_slack {label} {
    foreach corner {slow fast} {
        progress [format "%s, %s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}

# Repair hold with the kit's delay cells
# The platform's list bars them with every other *xp* cell, and without them each input row bit took
# about five BUFx2, 20,000 in all. They are barred again afterwards, so that setup repair never picks them.
# The margin of 12 ps covers the 7 ps hold miss that sign-off read where this flow's own timing read none.
proc repair_hold {} {
    unset_dont_use [get_lib_cells HB*_ASAP7_75t_L]
    repair_timing -hold -hold_margin 12 -max_buffer_percent 80
    set_dont_use [get_lib_cells HB*_ASAP7_75t_L]
}
