# Level measurements

set level $::env(CHECK_LEVEL)
set db_file $::env(CHECK_DB)
set tag "measure $level:"
set failures 0

proc result {name ok detail} {
    global tag failures
    if {$ok} {
        puts "$tag $name: $detail: ok"
    } else {
        puts "$tag $name: $detail: FAIL"
        incr failures
    }
}

proc figure {name detail} {
    global tag
    puts "$tag $name: $detail"
}

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Fillers and decaps
proc is_filler {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

# Utilization in percent, taps included
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_filler $master]} continue
        set area [expr {$area + [um2 $master]}]
    }
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]) / ($dbu * $dbu))}]
}

if {![file exists $db_file]} {
    puts "$tag FAIL, $db_file does not exist"
    exit 1
}

# Read the slow corner, LVT and SLVT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
puts "$tag reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# Count the SLVT share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [is_filler $master] || [string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$share <= 25.0}] [format "%.1f%% of %d cells (%d SLVT), at most 25%%" $share $cells $slvt]

# Check tile utilization against the planned 52%
if {$level eq "angora_tile"} {
    figure utilization [format "%.1f%% in this database" [utilization $block]]
    set plan_db $::env(CHECK_PLAN_DB)
    if {![file exists $plan_db]} {
        result planned_utilization 0 "$plan_db does not exist"
    } else {
        set plan_db_handle [odb::dbDatabase_create]
        odb::read_db $plan_db_handle $plan_db
        set planned [utilization [[$plan_db_handle getChip] getBlock]]
        result planned_utilization [expr {abs($planned - 52.0) <= 1.0}] \
            [format "%.1f%% at %s, 52%% planned (within 1 point for the row and site grid)" $planned [file tail $plan_db]]
    }
}

# Trace the scan chains
# Search through buffers and inverters (port buffers, hold buffers) breadth first, because the QN of a
# flop also drives its functional loads. At the top the tile chains end on a tile pin and are measured
# in the tile run.
proc scan_successor {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {$current eq "NULL" || [dict exists $seen $current]} continue
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend found [list tile [$inst getName]] }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

set lengths {}
set open_chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$end eq "" && $length <= 100000} {
        set found [scan_successor $net]
        if {[llength $found] != 1} {
            set end [expr {[llength $found] ? "branch" : "open"}]
            break
        }
        lassign [lindex $found 0] kind item
        if {$kind ne "flop"} {
            set end $kind
            break
        }
        incr length
        set net [[$item findITerm QN] getNet]
    }
    if {$end eq "tile"} continue
    if {$end ne "port"} { lappend open_chains "$chain:$end" }
    lappend lengths $chain $length
}
set longest 0
foreach {chain length} $lengths { set longest [expr {max($longest, $length)}] }
set chains [expr {[llength $lengths] / 2}]
result chain_length [expr {$chains > 0 && $longest <= 500 && $longest > 0}] \
    "$chains chains of the level's own flops, longest $longest flops, at most 500"
result chain_ends [expr {$chains > 0 && [llength $open_chains] == 0}] \
    "chains that reach no scan output: [expr {[llength $open_chains] ? $open_chains : {none}}]"

# Check for a clock tree
# The tree counts as built when a buffer or inverter drives the clock net of each register.
set registers 0
set untreed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    incr registers
    set driver ""
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
        }
    }
    if {![regexp {^(BUF|INV)} $driver]} { incr untreed }
}
set tree [expr {$registers > 0 && $untreed == 0}]
result clock_tree $tree "$untreed of $registers registers clocked without a tree buffer"

# Measure insertion delay and skew
if {$tree} {
    source $platform_dir/setRC.tcl
    set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
    if {$spef ne "" && [file exists $spef]} {
        read_spef $spef
        set source "parasitics from $spef"
    } elseif {$spef ne ""} {
        result insertion_delay 0 "$spef does not exist"
        set source ""
    } else {
        estimate_parasitics -placement
        set source "estimate, parasitics from the placement"
    }
    if {$source ne ""} {
        read_sdc constraints/${level}_func.sdc
        set_propagated_clock [all_clocks]

        # Time the design before reading arrivals, because a graph read from a SPEF alone is not built yet
        sta::worst_slack_cmd max
        set arrivals {}
        foreach pin [get_pins -hierarchical */CLK] {
            if {![regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        figure insertion_delay [format "SS, %d registers, %.1f to %.1f ps, mean %.1f (%s)" [llength $arrivals] $low $high $mean $source]
        figure clock_skew [format "SS, %.1f ps between the earliest and the latest register" [expr {$high - $low}]]
    }
}

if {$failures} {
    puts "$tag FAIL, $failures items"
    exit 1
}
puts "$tag PASS"
