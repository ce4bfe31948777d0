# Deliberately damaged tile for the floorplan check

# Read the tile
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move a flop into the keep-out
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMin] + 2000}] [expr {[$die yMin] + 2000}]
        puts "bad: moved [$inst getName] into the keep-out"
        break
    }
}

# Cut one chain at a flop
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL"} {
        $si disconnect
        puts "bad: disconnected [$inst getName]/SI"
        break
    }
}

# Write the damaged database
write_db $::env(CHECK_BAD_DB)
