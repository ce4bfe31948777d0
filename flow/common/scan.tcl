# Scan swap and stitching by odb

# Longest chain allowed, and the length that the chain count is derived from
set chain_limit 500
set chain_target 480

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Swap every DFFHQN for the SDFH of the same drive, SE on the scan enable and SI tied low
proc swap_scan_flops {scan_enable} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    # Tie the scan inputs until the chains are stitched
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie]
    set tie_net [odb::dbNet_create $block scan_tie]
    [$tie findITerm L] connect $tie_net
    [$tie findITerm VDD] connect [$block findNet VDD]
    [$tie findITerm VSS] connect [$block findNet VSS]

    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d+)_(\S+)$} [$master getName] -> drive flavour]} continue
        set twin [$db findMaster SDFHx${drive}_$flavour]
        if {$twin eq "NULL"} {
            utl::error FLW 920 "[$master getName] has no scan twin"
        }

        # Create the flop again under the same name, because swapMaster refuses a master with more terminals (ODB-0045).
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $tie_net
        incr swapped
    }
    return $swapped
}

# Flop centre in um
proc flop_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Order flops by location in bands of equal count from the south, one per chain, and inside a band
# in stripes about stripe_height um tall, walked east to west and back
proc chain_order {flops chains stripe_height} {
    set located {}
    foreach flop $flops { lappend located [list {*}[flop_centre $flop] $flop] }
    set located [lsort -real -index 1 $located]
    set count [llength $located]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $located [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
        set height [expr {[lindex $band end 1] - [lindex $band 0 1]}]
        set stripes [expr {max(1, round($height / $stripe_height))}]
        set size [llength $band]
        set walk {}
        for {set stripe 0} {$stripe < $stripes} {incr stripe} {
            set part [lrange $band [expr {$stripe * $size / $stripes}] [expr {($stripe + 1) * $size / $stripes - 1}]]
            set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
            foreach entry [lsort -real $direction -index 0 $part] { lappend walk [lindex $entry 2] }
        }
        lappend order $walk
    }
    return $order
}

# Output terminal of a cell
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { return $iterm }
    }
    return NULL
}

# Remove a tie or buffer left without loads, and the cells behind it that fed only this one
proc remove_dangling {inst} {
    set block [ord::get_db_block]
    while {$inst ne "NULL" && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
        set output_net [[output_iterm $inst] getNet]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} return

        # Find the driver behind a buffer
        set next NULL
        set input_net NULL
        set input [$inst findITerm A]
        if {$input ne "NULL"} { set input_net [$input getNet] }
        if {$input_net ne "NULL"} {
            foreach iterm [$input_net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set next [$iterm getInst] }
            }
        }

        # Remove the cell and the nets it leaves empty
        odb::dbInst_destroy $inst
        foreach net [list $output_net $input_net] {
            if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
        }
        set inst $next
    }
}

# Place a new cell at a point in um, for the detailed placer to legalize
proc place_near {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Port location in um
proc port_point {bterm} {
    set box [$bterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Stitch chain k from port scan_in[k] to scan_out[k], each with a port buffer
proc stitch_scan_chains {order report} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set buffer [$db findMaster BUFx2_ASAP7_75t_L]
    set vdd [$block findNet VDD]
    set vss [$block findNet VSS]
    set inputs [bus_bits scan_in]
    set outputs [bus_bits scan_out]
    set file [open $report w]
    puts $file "# chain, position, flop; SDFH has only QN, so each flop inverts the shifted data"

    for {set chain 0} {$chain < [llength $order]} {incr chain} {
        set flops [lindex $order $chain]

        # Buffer the scan input
        set in_port [$block findBTerm [lindex $inputs $chain]]
        lassign [port_point $in_port] x y
        set in_buffer [odb::dbInst_create $block $buffer scan_in_buffer_$chain]
        set previous [odb::dbNet_create $block scan_in_buffered_$chain]
        [$in_buffer findITerm A] connect [$in_port getNet]
        [$in_buffer findITerm Y] connect $previous
        [$in_buffer findITerm VDD] connect $vdd
        [$in_buffer findITerm VSS] connect $vss
        place_near $in_buffer $x [expr {$y + 1.0}]

        # Join each flop's SI to the previous QN
        set position 0
        foreach flop $flops {
            set scan_input [$flop findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                $output connect $net
            }
            set previous [$output getNet]
            puts $file "$chain $position [$flop getName]"
            incr position
        }

        # Drive the scan output from the last flop through a separate buffer
        # Give each port a new net first, because synthesis left all scan outputs on one tied net.
        set out_port [$block findBTerm [lindex $outputs $chain]]
        set tied_net [$out_port getNet]
        $out_port disconnect
        if {[llength [$tied_net getBTerms]] == 0} {
            foreach iterm [$tied_net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { remove_dangling [$iterm getInst] }
            }
        }
        set out_net [odb::dbNet_create $block scan_out_net_$chain]
        $out_port connect $out_net
        lassign [port_point $out_port] x y
        set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm Y] connect $out_net
        [$out_buffer findITerm VDD] connect $vdd
        [$out_buffer findITerm VSS] connect $vss
        place_near $out_buffer $x [expr {$y - 1.5}]
    }
    close $file

    # Remove the tie that held SI low
    set tie [$block findInst scan_tie]
    if {[llength [[$block findNet scan_tie] getITerms]] > 1} {
        utl::error FLW 921 "scan inputs are still tied low after stitching"
    }
    remove_dangling $tie
}
