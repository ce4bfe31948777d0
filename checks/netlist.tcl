# Netlist and estimated parasitics of a database

set db_file $::env(CHECK_DB)
set netlist $::env(CHECK_NETLIST)
puts "netlist: reading $db_file"
if {![file exists $db_file]} {
    puts "netlist: FAIL, $db_file does not exist"
    exit 1
}

# Read libraries for parasitics
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
    source $platform_dir/liberty_suppressions.tcl
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
            read_liberty $lib
        }
    }
}
read_db $db_file
set block [ord::get_db_block]

# Write the netlist without physical cells
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
}
set physical [lsort -unique $physical]
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "netlist: wrote $netlist without [llength $physical] physical cell types ($physical)"

# Estimate parasitics from the placement
# These parasitics come from the layer RC of the platform without routing, and figures timed with them
# are estimates.
if {$spef ne ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
    puts "netlist: wrote estimated parasitics to $spef"
}
