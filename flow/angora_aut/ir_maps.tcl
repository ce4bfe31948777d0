# Bump-to-cell IR maps of the cluster

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)
set reports $::env(IR_REPORTS)
set scale $::env(IR_SCALE)
file mkdir $reports

proc progress {message} {
    puts "ir: $message"
}

# Check the inputs
foreach input [list $::env(IR_ODB) $::env(TILE_POWER_FILE) $::env(TILE_VIEWS)/angora_tile_TT.lib] {
    if {![file readable $input]} {
        utl::error FLW 970 "cannot read $input"
    }
}
set handle [open $::env(TILE_POWER_FILE)]
set tile_power_mw [string trim [read $handle]]
close $handle
if {![string is double -strict $tile_power_mw] || $tile_power_mw <= 0} {
    utl::error FLW 971 "no tile power in $::env(TILE_POWER_FILE)"
}

# Read the cluster at the typical corner
progress "reading $::env(IR_ODB)"
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] { read_liberty $lib }
}
read_liberty $::env(TILE_VIEWS)/angora_tile_TT.lib
read_db $::env(IR_ODB)
read_sdc constraints/angora_aut_func.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 their resistance
# The platform leaves them without one, which stops the solver (PSM-0021). The figures are those of the
# kit's extraction rules, in the units of the platform's own settings.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Set the activity of the peak workload
# Without the workload's own activity, every data input toggles in half of the cycles, as random residues
# do, and the handshake, reset and test inputs stay still, as they do while the stream runs.
set_power_activity -input -activity 0.5
set_power_activity -input_ports {clk scan_clk rst_n test_mode scan_en scan_in* in_valid* cfg_* out_ready*} -activity 0.0
progress "power is a vectorless estimate, data inputs at 0.5 toggles a cycle, because the workload's activity is not read here"

# Scale the power
# The solver adds a power set by hand to the Liberty power of a cell, so each of the top's cells gets
# the part above its own power. Each tile gets its whole scaled power, since its view has none.
set top_power 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set sta_inst [sta::find_instance [$inst getName]]
    if {$sta_inst eq "NULL"} continue
    set power [lindex [sta::instance_power $sta_inst [sta::cmd_scene]] 3]
    set top_power [expr {$top_power + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {($scale - 1.0) * $power}]
    incr cells
}
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "angora_tile"} { lappend tiles $inst }
}
foreach tile $tiles {
    set_pdnsim_inst_power -inst [$tile getName] -power [expr {$scale * $tile_power_mw * 1e-3}]
}
set total_mw [expr {$scale * ($top_power * 1e3 + [llength $tiles] * $tile_power_mw)}]
progress [format "power at %.2f times the peak estimate: %d top cells %.2f mW, %d tiles of %.2f mW, total %.1f mW" \
    $scale $cells [expr {$scale * $top_power * 1e3}] [llength $tiles] [expr {$scale * $tile_power_mw}] $total_mw]

# Write the bump array as sources
# Bumps stand on a 50 um grid from (25, 10) um, VDD there, and VDD and VSS alternate along rows and
# columns. Each feeds the grid over its 16 um pad. The supply is that of the typical corner.
set supply 0.70
set die [$block getDieArea]
set sources {VDD {} VSS {}}
for {set column 0} {25.0 + 50.0 * $column < double([$die xMax]) / $dbu} {incr column} {
    for {set row 0} {10.0 + 50.0 * $row + 8.0 <= double([$die yMax]) / $dbu} {incr row} {
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict lappend sources $net [list [expr {25.0 + 50.0 * $column}] [expr {10.0 + 50.0 * $row}]]
    }
}
foreach net {VDD VSS} {
    if {![llength [dict get $sources $net]]} {
        utl::error FLW 972 "no $net bump on the die"
    }
    set handle [open $reports/$net.vsrc w]
    foreach point [dict get $sources $net] {
        puts $handle [format "%.3f,%.3f,16.0,%.2f" {*}$point [expr {$net eq "VDD" ? $supply : 0.0}]]
    }
    close $handle
    progress "[llength [dict get $sources $net]] $net bumps in $reports/$net.vsrc"
}

# Solve each rail from its bumps
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    tee -quiet -variable solver_log [list analyze_power_grid -net $net -vsrc $reports/$net.vsrc -voltage_file $reports/$net.voltage.csv]
    puts $solver_log
    if {![regexp {Worstcase IR drop: (\S+) V} $solver_log -> worst] || ![file readable $reports/$net.voltage.csv]} {
        utl::error FLW 973 "no solution for $net"
    }
    progress [format "%s worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $supply]
    dict set rail_worst $net $worst
}

# Split the solution into one map per tile position
# A map holds every cell and tile pin between the tile's west and east edges, from the south band to the
# north band, with its drop from the bump. The tile's own grid adds its drop below its pins.
set summary [open $reports/ir_summary.txt w]
puts $summary [format "power at %.2f times the peak estimate, %.1f mW in all; vectorless activity" $scale $total_mw]
puts $summary [format "%-5s %10s %10s %10s %10s" tile x_um VDD_pct VSS_pct worst_pct]
set index 0
set worst_all 0.0
foreach tile [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 0] - [lindex [$b getOrigin] 0]}}}} $tiles] {
    set box [$tile getBBox]
    set west [expr {double([$box xMin]) / $dbu}]
    set east [expr {double([$box xMax]) / $dbu}]
    set tile_worst 0.0
    set figures {}
    foreach net {VDD VSS} {
        set input [open $reports/$net.voltage.csv]
        gets $input
        set output [open $reports/tile_${index}_$net.csv w]
        puts $output "instance,terminal,layer,x_um,y_um,drop_mv,drop_pct"
        set points 0
        set worst 0.0
        while {[gets $input line] >= 0} {
            lassign [split $line ,] instance terminal layer x y voltage
            if {$x < $west || $x > $east} continue
            set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
            puts $output [format "%s,%s,%s,%s,%s,%.3f,%.4f" $instance $terminal $layer $x $y [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}]]
            set worst [expr {max($worst, $drop)}]
            incr points
        }
        close $input
        close $output
        if {$points == 0} {
            utl::error FLW 974 "no $net points under tile [$tile getName]"
        }
        lappend figures [expr {100.0 * $worst / $supply}]
        set tile_worst [expr {max($tile_worst, 100.0 * $worst / $supply)}]
    }
    puts $summary [format "%-5d %10.3f %10.3f %10.3f %10.3f" $index $west {*}$figures $tile_worst]
    progress [format "tile position %d at x %.3f um: VDD %.3f%%, VSS %.3f%%, map in tile_%d_VDD.csv and tile_%d_VSS.csv" \
        $index $west {*}$figures $index $index]
    set worst_all [expr {max($worst_all, $tile_worst)}]
    incr index
}
close $summary

# Judge against the top's share at this power
set limit $::env(IR_LIMIT_PCT)
if {$worst_all > $limit} {
    progress [format "FAIL: worst drop %.3f%% over the limit of %.2f%%" $worst_all $limit]
    exit 1
}
progress [format "PASS: worst drop %.3f%% within the limit of %.2f%%" $worst_all $limit]
