# Flow checks of the top on damaged constraints and a damaged placement

source flow/angora_aut/session.tcl
source flow/common/checks.tcl

# Read the placed top with the damaged constraints
load_top_stage $::env(CHECK_DB)
estimate_parasitics -placement
set block [ord::get_db_block]

# Free the first tile
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        puts "damage: [$inst getName] no longer fixed"
        break
    }
}

# Take one cell off its supply
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm VDD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        puts "damage: [$inst getName]/VDD disconnected"
        break
    }
}

# Run the checks of the top's global placement
check_constraints_matched
check_timing_setup {-no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks}
check_port_delays
check_supply_pins -dont_require_terminals
check_macros
puts "damage: $check_failures flow checks failed"
