# Session setup for the stage scripts

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

proc progress {message} {
    puts "flow: $message"
}

# Read the slow corner, LVT and SLVT
proc read_libraries {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
}

# Read several corners, each with its LVT and SLVT Liberty
proc read_corner_libraries {corners} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {LVT SLVT} {
            foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
                read_liberty -corner $corner $lib
            }
        }
    }
}

# Read the constraints and keep what they printed for the constraint check
proc read_constraints {} {
    global platform_dir
    tee -quiet -variable ::sdc_messages [list read_sdc $::env(FLOW_SDC)]
    puts $::sdc_messages
    source $platform_dir/setRC.tcl
}

# Stages that change no timing skip the constraints, so that a constraint edit does not rerun them.
proc load_stage {db_file {constraints 1} {corners SS}} {
    progress "reading $db_file"
    if {$corners eq "SS"} {
        read_libraries
    } else {
        read_corner_libraries $corners
    }
    read_db $db_file
    if {$constraints} { read_constraints }
}

# Cells and layers for the resizer and the routing estimates
# The platform's list of cells, with SLVT free for timing repair
proc prepare_optimization {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
    set_routing_layers -signal M2-M6 -clock M2-M6
    set_global_routing_layer_adjustment M2-M6 0.25
}

proc save_stage {name} {
    set path $::env(BUILD_DIR)/$name.odb
    write_db $path
    progress "wrote $path"
}

# Total area in um2 of the instances whose master matches a pattern
proc cell_area {{pattern *}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match $pattern [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return $area
}

# Nets that carry the ready inputs to the clock-gate enables
# With TILE_READY_HOLD set to pin these are the port nets alone. With fork they are every net on a path
# from a ready input to a clock-gate enable, so that hold delay can only go on the branches to the
# valid flops. In run T4-4 a hold buffer behind the input buffer of out_ready[1] cost the enables 22 ps.
proc ready_nets {} {
    set mode $::env(TILE_READY_HOLD)
    if {$mode ni {pin fork}} { utl::error FLW 903 "TILE_READY_HOLD is pin or fork, not $mode" }
    set found [get_nets out_ready*]
    if {$mode eq "pin"} { return $found }
    set cone {}
    foreach pin [get_fanin -to [get_pins -hierarchical */ENA] -flat] { dict set cone [get_full_name $pin] 1 }
    foreach pin [get_fanout -from [get_ports out_ready*] -flat] {
        if {[get_property $pin direction] ne "output" || ![dict exists $cone [get_full_name $pin]]} continue
        lappend found [get_nets -of_objects $pin]
    }
    return $found
}

# Give the loads of each ready net that lead to no clock-gate enable a buffer of their own
# Hold repair can then delay those branches while the ready nets themselves stay untouched.
proc branch_ready_nets {} {
    set cone {}
    foreach pin [get_fanin -to [get_pins -hierarchical */ENA] -flat] { dict set cone [get_full_name $pin] 1 }
    set branches 0
    foreach net [ready_nets] {
        set off {}
        set on 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[dict exists $cone [get_full_name $load]]} {
                incr on
            } else {
                set iterm [sta::sta_to_db_pin $load]
                lappend off [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {$on == 0 || [llength $off] == 0} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[sta::sta_to_db_net $net] getName] -load_pins $off \
            -buffer_name ready_branch -net_name ready_branch_net
        incr branches
    }
    return $branches
}
