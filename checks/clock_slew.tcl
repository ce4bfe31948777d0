# Clock slew at one corner

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set limit $::env(CLOCK_SLEW_LIMIT)
set tag "clock slew $level $corner:"

proc fail {message} {
    global tag
    puts "$tag FAIL $message"
    exit 1
}

set inputs [list $::env(CHECK_DB) $::env(CHECK_SPEF) constraints/${level}_func.sdc]
if {$level eq "angora_aut"} { lappend inputs $::env(TILE_VIEWS)/angora_tile_$corner.lib }
foreach path $inputs {
    if {![file readable $path]} { fail "missing input $path" }
}

# Read libraries, tile view and parasitics
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] { read_liberty $lib }
}
if {$level eq "angora_aut"} { read_liberty $::env(TILE_VIEWS)/angora_tile_$corner.lib }
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Read the clock net slews
# Judge the limit only at the clock pins of registers, clock gates and tiles, as sign-off does. The
# worst pin anywhere in the tree, buffer inputs included, is reported alongside.
set sinks {}
foreach pin [all_registers -clock_pins] { dict set sinks [get_full_name $pin] 1 }
foreach pin [get_pins -quiet -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} { dict set sinks [get_full_name $pin] 1 }
}
set pins 0
set worst 0.0
set worst_pin ""
set tree_worst 0.0
set tree_pin ""
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} continue
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        set name [get_full_name $pin]
        if {$slew > $tree_worst} {
            set tree_worst $slew
            set tree_pin $name
        }
        if {![dict exists $sinks $name]} continue
        incr pins
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
}
if {$pins < 100} { fail "only $pins clock pins timed" }

set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
puts [format "%s worst %.1f ps at %s over %d clock pins, limit %.0f ps; %.1f ps at %s anywhere in the tree: %s" \
    $tag $worst $worst_pin $pins $limit $tree_worst $tree_pin $verdict]
if {$verdict ne "PASS"} { exit 1 }
