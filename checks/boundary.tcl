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

foreach path [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(TILE_VIEWS)/angora_tile_SS.lib $::env(TILE_SDC)] {
    if {![file readable $path]} { fail "missing input $path" }
}

# Read the tile budgets
set handle [open $::env(TILE_SDC)]
set tile_sdc [read $handle]
close $handle
set budgets {}
# Skip the scan ports, because scan_en is held at 0 in the functional mode at both levels and shift
# runs at 10 ns.
foreach {line command value ports} [regexp -all -inline -line {^(set_input_delay|set_output_delay) \S+ -max (\S+) \[get_ports \{?(.+?)\}?\]$} $tile_sdc] {
    foreach port $ports {
        set port [string map {{[*]} {}} $port]
        if {[string match scan_* $port]} continue
        dict set budgets $port [list [expr {$command eq "set_input_delay" ? "input" : "output"}] $value]
    }
}
if {[dict size $budgets] != 9} { fail "[dict size $budgets] port budgets read from $::env(TILE_SDC), 9 expected" }
puts "$tag [dict size $budgets] tile port budgets read from $::env(TILE_SDC)"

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
