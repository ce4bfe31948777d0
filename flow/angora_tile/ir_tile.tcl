# Tile grid drop from the tile supply pins

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
set reports $::env(IR_REPORTS)
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
file mkdir $reports

proc progress {message} {
    puts "ir tile: $message"
}

# Check the inputs
foreach input [list $::env(IR_TILE_DB) $::env(IR_TILE_POWER)] {
    if {![file readable $input] || [file size $input] == 0} {
        utl::error FLW 980 "cannot read $input"
    }
}

# Read the tile and the kit's wire resistance
progress "reading $::env(IR_TILE_DB)"
read_db $::env(IR_TILE_DB)

# Set the layer resistance in the units of the kit
# No Liberty is read, because the solver would add the Liberty power of each cell to the power set
# here. Only the set_layer_rc lines of the kit file are run, because set_wire_rc has no units without
# Liberty.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set handle [open $platform_dir/setRC.tcl]
foreach line [split [read $handle] \n] {
    if {[string match "set_layer_rc *" $line]} {
        eval $line
    }
}
close $handle
set_debug_level PSM resistance 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Load every cell with its scaled power
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $::env(IR_TILE_POWER)]
gets $handle
set cells 0
set total 0.0
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name power
    if {![dict exists $instances $name]} {
        utl::error FLW 981 "$name of $::env(IR_TILE_POWER) is not in $::env(IR_TILE_DB)"
    }
    psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] [expr {$scale * $power}]
    set total [expr {$total + $scale * $power}]
    incr cells
}
close $handle
progress [format "%d cells, %.3f mW at %.2f times the workload's power" $cells [expr {$total * 1e3}] $scale]

# Solve each rail from its M6 pins at the nominal supply
# Without a source file the solver feeds a net over its block pins, which are the M6 straps.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set summary [open $reports/tile_summary.txt w]
foreach net {VDD VSS} {
    set voltages $reports/tile_$net.voltage.csv
    file delete $voltages
    tee -quiet -variable solver_log [list analyze_power_grid -net $net -voltage_file $voltages]
    puts $solver_log
    if {![regexp {Worstcase IR drop: (\S+) V} $solver_log -> worst] || ![file readable $voltages]} {
        utl::error FLW 982 "no solution for $net"
    }

    # Write each cell's drop below the pins
    set input [open $voltages]
    gets $input
    set output [open $reports/tile_$net.drop.csv w]
    puts $output "instance,x_um,y_um,drop_v"
    set points 0
    while {[gets $input line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
        puts $output "[string map {\\ {}} $name],$x,$y,$drop"
        incr points
    }
    close $input
    close $output
    if {$points < $cells} {
        utl::error FLW 983 "$net reaches $points cells of $cells"
    }

    set percent [expr {100.0 * $worst / $supply}]
    puts $summary [format "%s %.6f %.4f" $net $worst $percent]
    progress [format "%s worst drop %.3f mV, %.3f%% of %.2f V, over %d cell pins" $net [expr {$worst * 1e3}] $percent $supply $points]
}
close $summary
