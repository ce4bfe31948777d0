# Plain port budgets for one mode and corner

source flow/handoff/session.tcl

set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE_SDC)
set output $::env(HANDOFF_OUTPUT)
require_files $source_sdc
load_level $corner $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) [optional_env HANDOFF_TILE_LIB]

# Read the project's constraints on the routed clock tree
set ::clock_tree_built 1
read_sdc $source_sdc
write_slack_figures $::env(HANDOFF_FIGURES) "[file tail $source_sdc] at $corner"

# Find the reference register that each clock's budgets were set against
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    if {[dict exists $references $clock]} {
        fail "$source_sdc sets budgets of $clock against more than one register"
    }
    dict set references $clock $::clock_arrival::chosen($key)
}

# Measure the rising clock at each reference pin, late and early
# With a reference pin the timer adds the late arrival to every -max budget and the early arrival to
# every -min budget, at inputs and outputs alike, and leaves out reconvergence pessimism.
set arrivals {}
dict for {clock pin} $references {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
        set found {}
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            # Read the clock from the path tag (index, scene, edge and side, clock, clock edge, kind)
            if {![regexp {^\S+ \S+ \S+ (\S+) \S+ \(clock prop\)} [$path tag] -> tag_clock] || $tag_clock ne $clock} continue
            lappend found [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
        if {[llength $found] == 0} {
            fail "no propagated $clock arrival at [get_full_name $pin]"
        }
        dict set arrivals $clock $side [tcl::mathfunc::$side {*}$found]
    }
    progress [format "%s at %s: reference %s, late %.4f ps, early %.4f ps" $clock $corner [get_full_name $pin] \
        [dict get $arrivals $clock max] [dict get $arrivals $clock min]]
}

# Rewrite the constraints with the arrival folded into each budget
# Every line that needs /opt/signoff/sdc.tcl must be understood here, and any other use of it stops the run.
set handle [open $source_sdc]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set budget_pattern {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$}
set written {}
set outside {}
set budget_count 0
foreach line $lines {
    if {[llength $written] == 0} {
        lappend written "$line, $corner corner, plain budgets"
        lappend written "# Written by flow/handoff/plain_sdc.tcl from $source_sdc and $::env(HANDOFF_ODB)"
        continue
    }
    if {$line eq "source /opt/signoff/sdc.tcl"} continue
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
        dict set outside $variable $clock
        if {![dict exists $arrivals $clock]} {
            fail "$source_sdc sets no reference register for $clock"
        }
        lappend written "# The budgets count from the clock source and include the arrival at [get_full_name [dict get $references $clock]],"
        lappend written [format "# late %.4f ps in -max and early %.4f ps in -min budgets, added at inputs and subtracted at outputs." \
            [dict get $arrivals $clock max] [dict get $arrivals $clock min]]
        lappend written "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp $budget_pattern $line -> command variable side budget ports]} {
        if {![dict exists $outside $variable]} {
            fail "unknown budget variable in: $line"
        }
        set clock [dict get $outside $variable]
        set arrival [dict get $arrivals $clock $side]
        set value [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
        lappend written [format "%s -clock %s -%s %.4f %s" $command $clock $side $value $ports]
        incr budget_count
        continue
    }
    if {[regexp {signoff|mean_arrival|clock_arrival|reference_pin} $line]} {
        fail "cannot write without /opt/signoff/sdc.tcl: $line"
    }
    foreach variable [dict keys $outside] {
        if {[string first "\$$variable" $line] >= 0} {
            fail "cannot write without /opt/signoff/sdc.tcl: $line"
        }
    }
    lappend written $line
}
if {$budget_count == 0} {
    fail "no port budgets found in $source_sdc"
}

# Write the constraints
file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $written "\n"]
close $handle
progress "wrote $output with $budget_count budgets"
