# Tile port budgets against the top

set tag "boundary:"
set allowance $::env(BOUNDARY_ALLOWANCE)
set period 943.0
set uncertainty 30.0

proc fail {message} {
    global tag
    puts "$tag FAIL $message"
    exit 1
}

foreach path [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(TILE_VIEWS)/angora_tile_SS.lib $::env(TILE_SDC) $::env(TILE_SHIFT_SDC)] {
    if {![file readable $path]} { fail "missing input $path" }
}

# Read the tile budgets
set handle [open $::env(TILE_SDC)]
set tile_sdc [read $handle]
close $handle
set budgets {}
# Skip the scan ports, which are used only in the shift mode. scan_en is judged in that mode below, and
# scan_in and scan_out are not judged.
foreach {line command value ports} [regexp -all -inline -line {^(set_input_delay|set_output_delay) \S+ -max (\S+) \[get_ports \{?(.+?)\}?\]$} $tile_sdc] {
    foreach port $ports {
        set port [string map {{[*]} {}} $port]
        if {[string match scan_* $port]} continue
        dict set budgets $port [list [expr {$command eq "set_input_delay" ? "input" : "output"}] $value]
    }
}
if {[dict size $budgets] != 9} { fail "[dict size $budgets] port budgets read from $::env(TILE_SDC), 9 expected" }
puts "$tag [dict size $budgets] tile port budgets read from $::env(TILE_SDC)"

# Read the scan_en budget of the shift mode
set handle [open $::env(TILE_SHIFT_SDC)]
set shift_sdc [read $handle]
close $handle
if {![regexp -line {^set_input_delay \S+ -max (\S+) \[get_ports scan_en\]$} $shift_sdc -> scan_budget]} {
    fail "no scan_en budget read from $::env(TILE_SHIFT_SDC)"
}
puts "$tag scan_en budget of $scan_budget ps read from $::env(TILE_SHIFT_SDC)"

# Time the top at SS
# Read the parasitics before the constraints. The port budgets count from a register that is chosen
# when the constraints are read, and without parasitics that register stood 30 ps after the mean
# (run A10).
source flow/angora_aut/session.tcl
set ::clock_tree_built 1
read_libraries
read_liberty $::env(TILE_VIEWS)/angora_tile_SS.lib
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
read_constraints
set_propagated_clock [all_clocks]
set insertion [tile_insertion_delay]
lassign [late_clock_arrivals] register_mean tile_pins
puts [format "%s top flops at %.1f ps late mean, tile insertion delay %.1f ps, allowance %.1f ps" $tag $register_mean $insertion $allowance]

# Check the tile clock offsets
set failures 0
set tiles {}
foreach entry $tile_pins {
    lassign $entry iterm arrival
    set tile [[$iterm getInst] getName]
    lappend tiles $tile
    set offset [expr {$arrival + $insertion - $register_mean}]
    set verdict [expr {abs($offset) <= $allowance ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    puts [format "%s %s flops %+.1f ps from the top's mean: %s" $tag $tile $offset $verdict]
}

# Measure the top share of each port budget
# Arrival and required times at the tile pins count from the mean clock arrival at the top flops,
# where the tile flops would be with no offset. The share of the top is the input arrival, or the part
# of the period that the output required time leaves. The margin is the tile budget less that share
# and the clock offset allowance.
set clock $register_mean
set_case_analysis 0 [get_ports test_mode]
set worst {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set name [get_property $pin lib_pin_name]
        set port [regsub {\[\d+\]$} $name {}]
        if {![dict exists $budgets $port]} continue
        lassign [dict get $budgets $port] direction budget
        if {$direction eq "input"} {
            set arrival [get_property $pin arrival_max_rise]
            set fall [get_property $pin arrival_max_fall]
            if {$arrival eq "" && $fall eq ""} continue
            set arrival [tcl::mathfunc::max {*}[lsearch -all -inline -not [list $arrival $fall] {}]]
            set share [expr {$arrival - $clock}]
        } else {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack > 1e6} continue
            set arrival [tcl::mathfunc::max {*}[lsearch -all -inline -not [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {}]]
            set share [expr {$clock + $period - $uncertainty - ($arrival + $slack)}]
        }
        set margin [expr {$budget - $share - $allowance}]
        if {![dict exists $worst $port] || $margin < [lindex [dict get $worst $port] 0]} {
            dict set worst $port [list $margin $share $budget [get_full_name $pin]]
        }
    }
}
unset_case_analysis [get_ports test_mode]

# Measure the top share of the scan_en budget in the shift mode
# The implementation constraints time scan_en against scan_clk at the shift mode's budget, so its
# arrival at each tile pin counts from the mean arrival of scan_clk at the top flops.
set_case_analysis 1 [get_ports test_mode]
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "angora_tile"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
if {![llength $arrivals]} { fail "scan_clk reaches no top flop" }
set scan_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "%s top flops at %.1f ps late mean on scan_clk" $tag $scan_mean]
set scan_worst {}
set scan_pins 0
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[get_property $pin lib_pin_name] ne "scan_en"} continue
        set times [lsearch -all -inline -not [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {}]
        if {![llength $times]} continue
        incr scan_pins
        set share [expr {[tcl::mathfunc::max {*}$times] - $scan_mean}]
        set margin [expr {$scan_budget - $share - $allowance}]
        if {$scan_worst eq "" || $margin < [lindex $scan_worst 0]} {
            set scan_worst [list $margin $share [get_full_name $pin]]
        }
    }
}
unset_case_analysis [get_ports test_mode]
if {$scan_pins != [llength $tiles]} {
    puts "$tag scan_en: $scan_pins of [llength $tiles] tile pins timed in shift: FAIL"
    incr failures
} else {
    lassign $scan_worst margin share pin
    set verdict [expr {$margin >= 0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    puts [format "%s %-10s top takes %6.1f ps of the %5.0f ps budget in shift, margin %+6.1f ps at %s: %s" $tag scan_en $share $scan_budget $margin $pin $verdict]
}

foreach port [lsort [dict keys $budgets]] {
    if {![dict exists $worst $port]} {
        puts "$tag $port: no timed pin in the top: FAIL"
        continue
    }
    lassign [dict get $worst $port] margin share budget pin
    set verdict [expr {$margin >= 0 ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} { incr failures }
    puts [format "%s %-10s top takes %6.1f ps of the %5.0f ps budget, margin %+6.1f ps at %s: %s" $tag $port $share $budget $margin $pin $verdict]
}
if {[dict size $worst] != [dict size $budgets]} { fail "[dict size $worst] of [dict size $budgets] port groups timed" }

if {$failures} { fail "$failures budgets or offsets missed" }
puts "$tag PASS"
