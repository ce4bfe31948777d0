# Flow checks

set check_failures 0

proc check_result {name problems} {
    global check_failures
    if {$problems == 0} {
        progress "check $name: pass"
    } else {
        incr check_failures
        progress "check $name: FAIL, $problems found"
    }
}

# Check that each constraint matches what it names
# OpenSTA only warns when a query matches nothing, so any message from reading the SDC counts.
proc check_constraints_matched {} {
    set problems 0
    foreach line [split $::sdc_messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            puts $line
            incr problems
        }
    }
    check_result "constraints match" $problems
}

# Check whether a set_max_delay bounds the paths from a port or to a pin
# check_setup reports an input without an input delay, and an endpoint that only such an input
# reaches, even where a set_max_delay bounds the path, as the top's asynchronous reset has.
proc path_delay_bounded {kind name} {
    if {$kind eq "port"} {
        set port [get_ports -quiet $name]
        if {$port eq ""} { return 0 }
        set paths [find_timing_paths -from $port -path_delay max]
    } else {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { return 0 }
        set paths [find_timing_paths -to $pin -path_delay max]
    }
    return [expr {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] < 1e30}]
}

# Check for unconstrained endpoints, unclocked registers and missing port delays
# A level can name the checks of check_setup to run. An item that a set_max_delay bounds passes.
proc check_timing_setup {{checks {}}} {
    tee -quiet -variable ::setup_report [list check_setup -verbose {*}$checks]
    set problems 0
    set section ""
    set items 0
    foreach line [concat [split $::setup_report "\n"] [list "Warning: end"]] {
        if {[string trim $line] eq ""} continue
        if {[regexp {^Warning: (.*)$} $line -> heading]} {
            if {$section ne "" && $items == 0} { incr problems }
            set section $heading
            set items 0
            if {$heading ne "end"} { puts $line }
            continue
        }
        incr items
        set item [string trim $line]
        if {([string match "*missing set_input_delay*" $section] && [path_delay_bounded port $item])
            || ([string match "*unconstrained endpoint*" $section] && [path_delay_bounded pin $item])} {
            puts "$line (bounded by a set_max_delay)"
            continue
        }
        puts $line
        incr problems
    }
    check_result "check_setup" $problems
}

# Check for a maximum delay on each port but the clock
# Write out the constraints as read and compare them with the ports, because check_setup leaves out outputs that lack a delay.
proc check_port_delays {} {
    set path $::env(BUILD_DIR)/reports/constraints_as_read.sdc
    file mkdir [file dirname $path]
    write_sdc -no_timestamp $path
    set file [open $path]
    set delays [dict create]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_(input|output)_delay .* -max .*\[get_ports \{([^\}]+)\}\]} $line -> kind port]} {
            dict set delays $kind,$port 1
        }
    }
    close $file
    set problems 0
    foreach {kind ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
        foreach port $ports {
            set name [get_full_name $port]
            if {[dict exists $delays $kind,$name]} continue
            if {$kind eq "input" && [path_delay_bounded port $name]} {
                puts "no input delay on $name, which a set_max_delay bounds"
                continue
            }
            puts "no $kind delay on $name"
            incr problems
        }
    }
    check_result "port delays" $problems
}

# Check that each supply pin is on a supply net of its kind, and each supply net is in one piece
# A level that is fed at bumps instead of supply pins passes -dont_require_terminals.
proc check_supply_pins {{grid_options {}}} {
    set problems 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr problems
            }
        }
    }
    # Check the grid alone, because the cells are not yet on their rows.
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning {*}$grid_options} message]} {
            puts $message
            incr problems
        }
    }
    check_result "supply pins" $problems
}

# Check that each macro is fixed, inside the core, on the manufacturing grid and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set problems 0
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr problems
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr problems
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr problems
        }
        foreach other $macros {
            if {$other eq $macro} break
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macro $name overlaps [$other getName]"
                incr problems
            }
        }
    }
    progress "[llength $macros] macros"
    check_result "macros" $problems
}

proc finish_checks {stage} {
    global check_failures
    if {$check_failures > 0} {
        write_db $::env(BUILD_DIR)/${stage}_failed.odb
        utl::error FLW 940 "$check_failures flow checks failed; the database is kept as ${stage}_failed.odb"
    }
}
