# Deliberately damaged top for the floorplan check

# Read the top
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the tiles from west to east
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "angora_tile"} {
        lappend tiles [list [lindex [$inst getLocation] 0] $inst]
    }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
if {[llength $tiles] != 8} {
    puts "bad: [llength $tiles] tiles found, 8 expected"
    exit 1
}

# Free the tiles, because odb moves no FIRM instance
foreach tile $tiles {
    $tile setPlacementStatus PLACED
}

# Turn the fourth tile
set tile [lindex $tiles 3]
lassign [$tile getLocation] x y
$tile setOrient MY
$tile setLocation $x $y
puts "bad: turned [$tile getName] to MY"

# Lift the sixth tile by 2 um
set tile [lindex $tiles 5]
lassign [$tile getLocation] x y
$tile setLocation $x [expr {$y + 2 * $dbu}]
puts "bad: lifted [$tile getName] by 2 um"

# Move the last tile 12 um east
set tile [lindex $tiles 7]
lassign [$tile getLocation] x y
$tile setLocation [expr {$x + 12 * $dbu}] $y
puts "bad: moved [$tile getName] 12 um east"

# Fix the tiles again and write the damaged database
foreach tile $tiles {
    $tile setPlacementStatus FIRM
}
write_db $::env(CHECK_BAD_DB)
