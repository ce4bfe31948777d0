# Tile abstract keep-out check

set lef $::env(TILE_LEF)
set keepout_um 12.0
set blocked_layers {M1 M2 M3 M4 M5}
puts "Checking $lef for shapes on $blocked_layers in the southwest $keepout_um um keep-out"
if {![file readable $lef]} {
    puts "FAIL: cannot read $lef"
    exit 1
}

# Scan the pin and obstruction rectangles
set input [open $lef r]
set owner ""
set layer ""
set rect_count 0
set violations {}
while {[gets $input line] >= 0} {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
        PIN { set owner "pin [lindex $words 1]" }
        OBS { set owner "obstruction" }
        LAYER { set layer [lindex $words 1] }
        RECT {
            incr rect_count
            if {$layer ni $blocked_layers} continue
            lassign [lrange $words 1 4] x1 y1 x2 y2
            if {$x1 < $keepout_um && $x2 > 0 && $y1 < $keepout_um && $y2 > 0} {
                lappend violations "$owner on $layer: $x1 $y1 $x2 $y2"
            }
        }
    }
}
close $input

# Report
if {$rect_count == 0} {
    puts "FAIL: no rectangles in $lef"
    exit 1
}
foreach violation $violations {
    puts "  in keep-out: $violation"
}
if {[llength $violations] > 0} {
    puts "FAIL: [llength $violations] shapes in the keep-out"
    exit 1
}
puts "PASS: $rect_count rectangles, none in the keep-out"
