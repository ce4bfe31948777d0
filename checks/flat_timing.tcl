# Flat timing across the tile boundary

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set label $::env(FLAT_LABEL)
set work $::env(FLAT_WORK)
set tag "flat $corner $mode ($label):"

proc fail {message} {
    global tag
    puts "$tag FAIL $message"
    exit 1
}

# Check the inputs, because timing without parasitics would pass a path that the wires break
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) \
    constraints/angora_aut_$mode.sdc]
foreach path $inputs {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
file mkdir $work

# Read the corner libraries
# Drop the condition on the falling arc of the clock gate in a copy of each sequential library.
# Otherwise OpenSTA passes no rising edge through a gate whose ENA or SE is held at 1, and the
# registers behind it go untimed.
# A few output pins in the combinational libraries of the kit have a timing group, which sta reports
# and skips.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $library_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {[string match *SEQ* $lib]} {
            set handle [open $lib]
            set text [read $handle]
            close $handle
            set opened [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            set lib $work/[file tail $lib]
            set handle [open $lib w]
            puts -nonewline $handle $text
            close $handle
            puts "$tag clock gate arcs opened in $opened cells of [file tail $lib]"
        }
        read_liberty $lib
    }
}

# Link the levels
puts "$tag reading $::env(FLAT_TILE_NETLIST) and $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design angora_aut
set tiles {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "angora_tile"} {
        lappend tiles [get_full_name $cell]
    }
}
if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances in the top's netlist, 8 expected"
}

# Replace a slash divider in a copy of the SPEF
# The netlists written from the databases are flat, and their names contain slashes that the reader
# would take for hierarchy.
proc flat_spef {path name} {
    global work
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
        return $path
    }
    set copy $work/$name.spef
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    return $copy
}

# Read the parasitics of each level
puts "$tag parasitics $::env(FLAT_TOP_SPEF) and, for each of [llength $tiles] tiles, $::env(FLAT_TILE_SPEF)"
read_spef [flat_spef $::env(FLAT_TOP_SPEF) angora_aut]
set tile_spef [flat_spef $::env(FLAT_TILE_SPEF) angora_tile]
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Check that every driver has parasitics
# Skip drivers of nets without loads. A port can drive nothing yet, and the dummy loads of the tree
# builder (clkload) drive nets without loads, which extraction leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    set name [string map {\\ {}} $driver]
    if {[get_ports -quiet $name] ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} continue
    }
    lappend unannotated $driver
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers have no parasitics, first [lrange $unannotated 0 4]"
}
puts "$tag every driver with a load has parasitics"

# Read the mode constraints and set the clocks
# Leave the port budgets at the clock source, because only paths between registers are judged here,
# and a reference pin behind the root clock mux stalls the path search.
read_sdc constraints/angora_aut_$mode.sdc
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
puts "$tag clocks $::env(FLAT_CLOCKS)"

# Collect tile pins by direction
set into {}
set out_of {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} continue
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend out_of $pin
        }
    }
}
puts "$tag [llength $into] tile inputs and [llength $out_of] tile outputs"

# Time register paths across the boundary
# Setup is judged at SS and hold at SS and FF, and setup at FF is only reported. Port paths are left
# to the timing of each level with its port budgets.
set failures 0
set report $work/paths.rpt
file delete $report
set enables [get_pins -quiet -hierarchical */ENA]
set registers [list -from [all_registers -clock_pins] -to [concat [all_registers -data_pins] $enables]]
foreach {direction pins} [list "top to tile" $into "tile to top" $out_of] {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$registers -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "$tag $direction $check: no constrained path"
            if {!($check eq "setup" && $corner eq "FF")} { incr failures }
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        set judged [expr {!($check eq "setup" && $corner eq "FF")}]
        set verdict [expr {!$judged ? "reported" : ($slack >= 0 ? "ok" : "FAIL")}]
        puts [format "%s %s %s: slack %.1f ps, %s -> %s: %s" $tag $direction $check $slack $from $to $verdict]
        if {$verdict eq "FAIL"} { incr failures }
        report_checks {*}$registers -through $pins -path_delay $delay -group_path_count 3 -format full_clock -digits 1 >> $report
    }
}

# Time scan_en from the top's pin in the shift mode
# The port budgets above stand at the clock source. The sign-off of the top counts the scan_en budget
# from the mean clock arrival at the top's flops, so with propagated clocks it is set again from that
# mean here, the latest arrival for the maximum and the earliest for the minimum. Its paths end at
# every flop and clock gate of the top and of the tiles.
if {$mode eq "shift"} {
    set written $work/shift_as_read.sdc
    write_sdc -no_timestamp $written
    set handle [open $written]
    set budget {}
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^set_input_delay (\S+) .*-clock \[get_clocks \{scan_clk\}\].*\[get_ports \{scan_en\}\]} $line -> value]} continue
        foreach side {max min} {
            if {[string first "-$side" $line] >= 0 || ([string first "-max" $line] < 0 && [string first "-min" $line] < 0)} {
                dict set budget $side $value
            }
        }
    }
    close $handle
    if {![dict exists $budget max] || ![dict exists $budget min]} {
        fail "no scan_en budget against scan_clk in constraints/angora_aut_shift.sdc"
    }
    set late {}
    set early {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set name [get_full_name $pin]
        set inside 0
        foreach tile $tiles {
            if {[string first "$tile/" $name] == 0} { set inside 1 }
        }
        if {$inside} continue
        lappend late [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    set late_mean 0.0
    set early_mean 0.0
    if {$::env(FLAT_CLOCKS) eq "propagated"} {
        set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    }
    set_input_delay -clock scan_clk -max [expr {[dict get $budget max] + $late_mean}] [get_ports scan_en]
    set_input_delay -clock scan_clk -min [expr {[dict get $budget min] + $early_mean}] [get_ports scan_en]
    puts [format "%s scan_en at %s to %s ps from the top flops' mean, %.1f ps early and %.1f ps late" \
        $tag [dict get $budget min] [dict get $budget max] $early_mean $late_mean]

    set tile_scan_pins [get_pins -quiet [lmap tile $tiles { string cat $tile /scan_en }]]
    if {[llength $tile_scan_pins] != [llength $tiles]} {
        fail "[llength $tile_scan_pins] tile scan_en pins found, [llength $tiles] expected"
    }
    set scan_ends [concat [all_registers -data_pins] $enables [get_pins -quiet -hierarchical */SE]]
    foreach {label through} [list "scan_en to every end" {} "scan_en into the tiles" [list -through $tile_scan_pins]] {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -from [get_ports scan_en] {*}$through -to $scan_ends -path_delay $delay \
                -group_path_count 1 -sort_by_slack]
            set judged [expr {!($check eq "setup" && $corner eq "FF")}]
            if {[llength $paths] == 0} {
                puts "$tag $label $check: no constrained path"
                if {$judged} { incr failures }
                continue
            }
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            set to [get_full_name [get_property $path endpoint]]
            set verdict [expr {!$judged ? "reported" : ($slack >= 0 ? "ok" : "FAIL")}]
            puts [format "%s %s %s: slack %.1f ps, scan_en -> %s: %s" $tag $label $check $slack $to $verdict]
            if {$verdict eq "FAIL"} { incr failures }
            report_checks -from [get_ports scan_en] {*}$through -to $scan_ends -path_delay $delay -group_path_count 3 \
                -format full_clock -digits 1 >> $report
        }
    }
}

# Measure the skew across the boundary
# The skew is the difference of the mean register arrivals in the top and a tile. It is held to 5% of
# the period, the margin that a level allows between the registers on its port paths.
if {$::env(FLAT_CLOCKS) eq "propagated" && $mode eq "func"} {
    set period [get_property [get_clocks clk] period]
    set limit [expr {0.05 * $period}]
    array set sum {}
    array set count {}
    foreach pin [all_registers -clock_pins] {
        if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set name [get_full_name $pin]
        set side top
        foreach tile $tiles {
            if {[string first "$tile/" $name] == 0} { set side $tile }
        }
        set arrival [get_property $pin arrival_max_rise]
        set sum($side) [expr {[info exists sum($side)] ? $sum($side) + $arrival : $arrival}]
        incr count($side)
    }
    set top_mean [expr {$sum(top) / $count(top)}]
    puts [format "%s insertion delay: top registers %.1f ps mean over %d" $tag $top_mean $count(top)]
    foreach tile $tiles {
        set mean [expr {$sum($tile) / $count($tile)}]
        set skew [expr {$mean - $top_mean}]
        set verdict [expr {abs($skew) <= $limit ? "ok" : "FAIL"}]
        puts [format "%s skew across the boundary: %s registers %.1f ps mean, %+.1f ps from the top's (at most %.1f): %s" \
            $tag $tile $mean $skew $limit $verdict]
        if {$verdict eq "FAIL"} { incr failures }
    }
} else {
    puts "$tag skew across the boundary: not measured, clocks $::env(FLAT_CLOCKS) in mode $mode"
}

if {$failures} {
    fail "$failures items, paths in $report"
}
puts "$tag PASS, paths in $report"
