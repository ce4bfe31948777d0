# Bump-to-cell IR map of one tile placement

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
set reports $::env(IR_REPORTS)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set placement $::env(IR_PLACEMENT)
file mkdir $reports

proc progress {message} {
    global placement
    puts "ir map $placement: $message"
}

# Check the inputs
set inputs [list $::env(IR_TOP_DB) $::env(IR_TOP_POWER) $::env(IR_TILE_POWER)]
if {$placement ne "none"} {
    lappend inputs $::env(IR_TILE_DB) $::env(IR_TILE_DROP)_VDD.drop.csv $::env(IR_TILE_DROP)_VSS.drop.csv
}
foreach input $inputs {
    if {![file readable $input] || [file size $input] == 0} {
        utl::error FLW 970 "cannot read $input"
    }
}

# Read the top
progress "reading $::env(IR_TOP_DB)"
read_db $::env(IR_TOP_DB)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Set the PDK layer resistance in the units of its RC file
# No Liberty is read, because the solver would add the Liberty power of each cell to the power set
# here. Without Liberty, set_wire_rc has no units, and only the set_layer_rc lines of the PDK file are
# run.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[string match "set_layer_rc *" $line]} {
        eval $line
    }
}
close $handle

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops the solver (PSM-0021).
set_layer_rc -layer M8 -resistance $::env(IR_M8_RESISTANCE) -capacitance 1e-10
set_layer_rc -layer M9 -resistance $::env(IR_M9_RESISTANCE) -capacitance 1e-10

# Read the cell powers of both levels
proc read_powers {file} {
    set powers [dict create]
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line \t] name power
        if {![string is double -strict $power]} {
            utl::error FLW 971 "unparsed line in $file: $line"
        }
        dict set powers $name $power
    }
    close $handle
    return $powers
}
set top_powers [read_powers $::env(IR_TOP_POWER)]
set tile_powers [read_powers $::env(IR_TILE_POWER)]
set tile_power 0.0
foreach power [dict values $tile_powers] {
    set tile_power [expr {$tile_power + $power}]
}

# Find the tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "angora_tile"} {
        lappend tiles [list [lindex [$inst getOrigin] 0] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
    utl::error FLW 972 "[llength $tiles] tiles in $::env(IR_TOP_DB), not 8"
}
set first_x [lindex [[lindex $tiles 0] getOrigin] 0]

# Replace the placed tile by its grid and cells
# The M6 straps, rails and vias of the tile, and each cell with a supply pin, are copied into the top at
# the tile origin. The M7 vias of the top then land on the tile straps, and one solve runs from the
# bumps to the cells. The other seven tiles stay abstracts. The solver draws the current of an abstract
# at the middle of each pin strap, which misplaces it by up to half the tile width, and the drop at an
# abstract is therefore not used as that of its cells.
set flat_prefix "flat_tile/"
if {$placement ne "none"} {
    set tile [lindex $tiles $placement]
    set tile_name [$tile getName]
    lassign [$tile getOrigin] dx dy
    if {[$tile getOrient] ne "R0"} {
        utl::error FLW 973 "$tile_name is placed [$tile getOrient], and only R0 is copied"
    }
    progress "copying the tile into $tile_name at ([expr {double($dx) / $dbu}], [expr {double($dy) / $dbu}]) um"
    odb::dbInst_destroy $tile

    set tile_db [odb::dbDatabase_create]
    odb::read_db $tile_db $::env(IR_TILE_DB)
    set tile_block [[$tile_db getChip] getBlock]
    set tile_die [$tile_block getDieArea]
    set placement_line [format "placement %s %.4f %.4f %.4f %.4f %.4f" [string map {\\ {}} $tile_name] \
        [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] \
        [expr {double([$tile_die dx]) / $dbu}] [expr {double([$tile_die dy]) / $dbu}] \
        [expr {fmod(double($dx - $first_x) / $dbu, 2 * $::env(IR_BUMP_PITCH))}]]

    # Copy the vias by their shapes
    set vias [dict create]
    foreach via [$tile_block getVias] {
        set copy [odb::dbVia_create $block "tile_[$via getName]"]
        foreach box [$via getBoxes] {
            odb::dbBox_create $copy [$tech findLayer [[$box getTechLayer] getName]] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        dict set vias [$via getName] $copy
    }

    # Copy the grid of each rail
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set wire [odb::dbSWire_create $net ROUTED]
        set shapes 0
        foreach tile_wire [[$tile_block findNet $net_name] getSWires] {
            foreach box [$tile_wire getWires] {
                if {[$box isVia]} {
                    if {[$box getTechVia] ne "NULL"} {
                        utl::error FLW 974 "technology via [[$box getTechVia] getName] in the tile grid is not copied"
                    }
                    lassign [$box getViaXY] x y
                    odb::dbSBox_create $wire [dict get $vias [[$box getBlockVia] getName]] \
                        [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
                } else {
                    odb::dbSBox_create $wire [$tech findLayer [[$box getTechLayer] getName]] \
                        [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] STRIPE
                }
                incr shapes
            }
        }
        progress "$net_name: $shapes grid shapes of the tile copied"
    }

    # Copy the cells and tie their supply pins
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set cells 0
    foreach tile_inst [$tile_block getInsts] {
        set master [$db findMaster [[$tile_inst getMaster] getName]]
        if {$master eq "NULL"} {
            utl::error FLW 975 "no master [[$tile_inst getMaster] getName] in the top's libraries"
        }
        set inst [odb::dbInst_create $block $master "$flat_prefix[string map {\\ {}} [$tile_inst getName]]"]
        $inst setOrient [$tile_inst getOrient]
        lassign [$tile_inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            switch [[$iterm getMTerm] getSigType] {
                POWER { $iterm connect $vdd }
                GROUND { $iterm connect $vss }
            }
        }
        incr cells
    }
    progress "$cells tile cells copied"
}

# Load each cell with its scaled power
set loaded 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq "angora_tile"} {
        set power $tile_power
    } elseif {[string match "$flat_prefix*" $name]} {
        set key [string range $name [string length $flat_prefix] end]
        if {![dict exists $tile_powers $key]} continue
        set power [dict get $tile_powers $key]
    } elseif {[dict exists $top_powers $name]} {
        set power [dict get $top_powers $name]
    } else {
        continue
    }
    psm::set_inst_power $inst [sta::cmd_scene] [expr {$scale * $power}]
    set total [expr {$total + $scale * $power}]
    incr loaded
}
progress [format "%d instances loaded, %.2f mW at %.2f times the workload's power (tile %.3f mW)" \
    $loaded [expr {$total * 1e3}] $scale [expr {$scale * $tile_power * 1e3}]]

# Feed each rail from the M9 straps under its pads
# A bump feeds each M9 strap of its rail that lies under its pad, at three points 5 um apart along the
# strap, because a single point per bump overstates the spreading in the thin M9. The straps are read
# from the grid, and a strap added or lost under a pad changes the feed with it.
lassign $::env(IR_BUMP_ORIGIN) origin_x origin_y
set pitch $::env(IR_BUMP_PITCH)
set pad $::env(IR_BUMP_PAD)
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                    expr {double($value) / $dbu}
                }]
            }
        }
    }
    set handle [open $reports/$net_name.vsrc w]
    set bumps 0
    set points 0
    for {set column 0} {$origin_x + $pitch * $column + $pad / 2.0 <= $die_x} {incr column} {
        for {set row 0} {$origin_y + $pitch * $row + $pad / 2.0 <= $die_y} {incr row} {
            if {(($column + $row) % 2 == 0) != ($net_name eq "VDD")} continue
            set x [expr {$origin_x + $pitch * $column}]
            set y [expr {$origin_y + $pitch * $row}]
            set fed 0
            foreach strap $straps {
                lassign $strap west south east north
                set left [expr {max($west, $x - $pad / 2.0)}]
                set right [expr {min($east, $x + $pad / 2.0)}]
                if {$right <= $left || $south > $y - 5.0 || $north < $y + 5.0} continue
                foreach offset {-5.0 0.0 5.0} {
                    puts $handle [format "%.4f,%.4f,%.4f,%.2f" [expr {($left + $right) / 2.0}] [expr {$y + $offset}] \
                        [expr {$right - $left}] [expr {$net_name eq "VDD" ? $supply : 0.0}]]
                    incr points
                }
                incr fed
            }
            if {$fed == 0} {
                utl::error FLW 976 "no $net_name strap on M9 under the bump at ($x, $y) um"
            }
            incr bumps
        }
    }
    close $handle
    progress "$net_name: $bumps bumps, $points feed points in $reports/$net_name.vsrc"
}

# Solve each rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $reports/summary.txt.partial w]
if {$placement ne "none"} {
    puts $summary $placement_line
}
foreach net_name {VDD VSS} {
    set voltages $reports/$net_name.voltage.csv
    file delete $voltages
    tee -quiet -variable solver_log [list analyze_power_grid -net $net_name -vsrc $reports/$net_name.vsrc -voltage_file $voltages]
    puts $solver_log
    if {![regexp {Worstcase IR drop: (\S+) V} $solver_log -> worst] || ![file readable $voltages]} {
        utl::error FLW 977 "no solution for $net_name"
    }
    progress [format "%s worst drop of the solve %.3f mV, %.3f%%" $net_name [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}]]

    # Write the drop at each tile abstract and at each copied cell
    set input [open $voltages]
    gets $input
    set cells [open $reports/$net_name.cells.csv w]
    puts $cells "instance,x_um,y_um,drop_v"
    set count 0
    while {[gets $input line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
        set name [string map {\\ {}} $name]
        if {[string match "$flat_prefix*" $name]} {
            puts $cells "[string range $name [string length $flat_prefix] end],$x,$y,$drop"
            incr count
        } elseif {[string match "*rotation_tile" $name]} {
            puts $summary [format "abstract %s %s %.6f" $net_name $name $drop]
        }
    }
    close $input
    close $cells
    if {$placement ne "none" && $count == 0} {
        utl::error FLW 978 "no cell of the copied tile on $net_name"
    }
    puts $summary [format "solve %s %.6f" $net_name $worst]
}
puts $summary [format "power %.6f %.6f" $total [expr {$scale * $tile_power}]]
close $summary
file rename -force $reports/summary.txt.partial $reports/summary.txt
