# Angora cluster scan swap and stitching

source flow/angora_aut/session.tcl
source flow/common/pins.tcl
source flow/common/scan.tcl

# Order flops by location
# The flops are split from the west into groups of equal count, one per chain. Inside a group they are
# walked in columns about column_width um wide, south to north and back, so that each chain runs from
# the west end of its group to the east end.
proc chain_order_by_columns {flops chains column_width} {
    set located {}
    foreach flop $flops { lappend located [list {*}[flop_centre $flop] $flop] }
    set located [lsort -real -index 0 $located]
    set count [llength $located]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set group [lrange $located [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set west [lindex $group 0 0]
        set columns {}
        foreach entry $group {
            dict lappend columns [expr {int(([lindex $entry 0] - $west) / $column_width)}] $entry
        }
        set walk {}
        set turn 0
        foreach column [lsort -integer [dict keys $columns]] {
            set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
            foreach entry [lsort -real $direction -index 1 [dict get $columns $column]] { lappend walk [lindex $entry 2] }
            incr turn
        }
        lappend order $walk
    }
    return $order
}

load_top_stage $::env(BUILD_DIR)/3_1_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap the top-level flops
# The swap runs after global placement, because the placer has already spread the flops, and the
# detailed placer absorbs the wider scan flops. The swap creates each flop again, and the loop below
# gives it back its location and fence.
set places {}
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getGroup]]
    }
}
set swapped [swap_scan_flops scan_en]
dict for {name place} $places {
    set flop [$block findInst $name]
    $flop setLocation [lindex $place 0] [lindex $place 1]
    $flop setOrient [lindex $place 2]
    $flop setPlacementStatus PLACED
    if {[lindex $place 3] ne "NULL"} {
        [lindex $place 3] addInst $flop
    }
}
progress "$swapped flops swapped to SDFH in their places, SE on scan_en and SI tied low"

# Move the scan enables behind the port buffer of scan_en, which the top already has
set port_net [[$block findBTerm scan_en] getNet]
set buffered_net NULL
foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set buffered_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
if {$buffered_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SE"} {
            $iterm disconnect
            $iterm connect $buffered_net
        }
    }
}

# Derive the top-level chain count and check it against the ports
set tiles [tiles_in_order]
set tile_chains [llength [lsearch -all -inline -glob [lmap iterm [[lindex $tiles 0] getITerms] { [$iterm getMTerm] getName }] {scan_in*}]]
set ports [llength [bus_bits scan_in]]
set chains [expr {$ports - [llength $tiles] * $tile_chains}]
set needed [expr {($swapped + $chain_target - 1) / $chain_target}]
if {$needed != $chains || $swapped > $chains * $chain_limit} {
    utl::error FLW 950 "$swapped flops need $needed chains of at most $chain_target, but the top has $chains of its own"
}

# Order by location, with the second reset synchronizer stage right after the first
# Each chain takes the flops of one input register and runs west to east, from its scan input under the
# tile keep-out to its scan output in the channel beyond the tile, because a scan output is timed like
# any other port in the functional mode. A chain that goes from the first synchronizer stage to any
# other flop breaks the synchronizer structure.
set flops [scan_flops]
set order [chain_order_by_columns $flops $chains 2.5]
set first [$block findInst reset_synchronizer/sample_q\$_DFF_P_]
set second [$block findInst reset_synchronizer/sync_q\$_DFF_P_]
if {$first eq "NULL" || $second eq "NULL"} {
    utl::error FLW 951 "the reset synchronizer's flops were not found"
}
for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [lindex $order $chain]
    set at [lsearch -exact $walk $second]
    if {$at >= 0} {
        set walk [lreplace $walk $at $at]
    }
    set at [lsearch -exact $walk $first]
    if {$at >= 0} {
        set walk [linsert $walk [expr {$at + 1}] $second]
    }
    lset order $chain $walk
}

# Stitch the top-level chains to the low scan ports
file mkdir $::env(BUILD_DIR)/reports
stitch_scan_chains $order $::env(BUILD_DIR)/reports/scan_chains.txt
set lengths [lmap walk $order { llength $walk }]
progress "$chains chains of the top stitched, lengths $lengths, order in reports/scan_chains.txt"

# Join the tile chain outputs to their top ports, each through a separate buffer
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set outputs [bus_bits scan_out]
set joined 0
foreach tile $tiles {
    regexp {^tiles\\\[(\d+)\\\]\.} [$tile getName] -> index
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set port [$block findBTerm [lindex $outputs [expr {$chains + $index * $tile_chains + $chain}]]]
        set tile_pin [$tile findITerm "scan_out\[$chain\]"]

        # Free the port from the tie that synthesis gave it
        set tied_net [$port getNet]
        $port disconnect
        if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
            foreach iterm [$tied_net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { remove_dangling [$iterm getInst] }
            }
        }

        # Connect the tile pin through the port buffer
        set tile_net [odb::dbNet_create $block "tile_${index}_scan_out_$chain"]
        $tile_pin connect $tile_net
        set port_net [odb::dbNet_create $block "scan_out_net_[expr {$chains + $index * $tile_chains + $chain}]"]
        $port connect $port_net
        set port_buffer [odb::dbInst_create $block $buffer "tile_${index}_scan_out_buffer_$chain"]
        [$port_buffer findITerm A] connect $tile_net
        [$port_buffer findITerm Y] connect $port_net
        [$port_buffer findITerm VDD] connect [$block findNet VDD]
        [$port_buffer findITerm VSS] connect [$block findNet VSS]
        lassign [port_point $port] x y
        place_near $port_buffer $x [expr {$y - 1.5}]
        incr joined
    }
}
progress "$joined tile chain outputs joined to their ports"

# Check that no scan output is still tied
set tied 0
foreach port $outputs {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        incr tied
    }
}
if {$tied > 0} {
    utl::error FLW 952 "$tied scan outputs have no driver"
}

save_stage 3_1_scan
