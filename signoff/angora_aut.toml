include = "signoff/angora_aut.limits.toml"
design = "design.json"

[files]
synth = "build/angora_aut/synth/1_synth.v"
odb = "build/angora_aut/final/6_final.odb"
gds = "build/angora_aut/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/angora_aut_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/angora_aut_shift.sdc"]

# Hardened tile
[[macro]]
name = "angora_tile"
lef = "build/angora_tile/views/angora_tile.lef"
gds = "build/angora_tile/final/6_final.gds"
lib = { slow = "build/angora_tile/views/angora_tile_SS.lib", typical = "build/angora_tile/views/angora_tile_TT.lib", fast = "build/angora_tile/views/angora_tile_FF.lib" }

# Supply feed points
# Bumps stand on a 50 um grid from (25, 10) um, VDD there, alternating with VSS along rows and columns.
# The 69.39 um high die has two rows of them, at y = 10 and 60 um, so each rail has a bump every 50 um
# along the die. Each strap of a pad's own supply under the pad takes three points (5 um apart), since a
# single point a bump overstates the spreading in M9. The grid of run A6 lacks the VDD strap at the
# column plus 2.1 um, so a VDD pad is fed through its one strap at the column less 6.3 um.
[power]
mode = "func"
sources.VDD = [
    ["M9", 19.0, 5.0], ["M9", 19.0, 10.0], ["M9", 19.0, 15.0],
    ["M9", 119.0, 5.0], ["M9", 119.0, 10.0], ["M9", 119.0, 15.0],
    ["M9", 219.0, 5.0], ["M9", 219.0, 10.0], ["M9", 219.0, 15.0],
    ["M9", 319.0, 5.0], ["M9", 319.0, 10.0], ["M9", 319.0, 15.0],
    ["M9", 419.0, 5.0], ["M9", 419.0, 10.0], ["M9", 419.0, 15.0],
    ["M9", 519.0, 5.0], ["M9", 519.0, 10.0], ["M9", 519.0, 15.0],
    ["M9", 619.0, 5.0], ["M9", 619.0, 10.0], ["M9", 619.0, 15.0],
    ["M9", 719.0, 5.0], ["M9", 719.0, 10.0], ["M9", 719.0, 15.0],
    ["M9", 819.0, 5.0], ["M9", 819.0, 10.0], ["M9", 819.0, 15.0],
    ["M9", 919.0, 5.0], ["M9", 919.0, 10.0], ["M9", 919.0, 15.0],
    ["M9", 69.0, 55.0], ["M9", 69.0, 60.0], ["M9", 69.0, 65.0],
    ["M9", 169.0, 55.0], ["M9", 169.0, 60.0], ["M9", 169.0, 65.0],
    ["M9", 269.0, 55.0], ["M9", 269.0, 60.0], ["M9", 269.0, 65.0],
    ["M9", 369.0, 55.0], ["M9", 369.0, 60.0], ["M9", 369.0, 65.0],
    ["M9", 469.0, 55.0], ["M9", 469.0, 60.0], ["M9", 469.0, 65.0],
    ["M9", 569.0, 55.0], ["M9", 569.0, 60.0], ["M9", 569.0, 65.0],
    ["M9", 669.0, 55.0], ["M9", 669.0, 60.0], ["M9", 669.0, 65.0],
    ["M9", 769.0, 55.0], ["M9", 769.0, 60.0], ["M9", 769.0, 65.0],
    ["M9", 869.0, 55.0], ["M9", 869.0, 60.0], ["M9", 869.0, 65.0],
]
sources.VSS = [
    ["M9", 73.0, 5.0], ["M9", 73.0, 10.0], ["M9", 73.0, 15.0], ["M9", 81.0, 5.0], ["M9", 81.0, 10.0], ["M9", 81.0, 15.0],
    ["M9", 173.0, 5.0], ["M9", 173.0, 10.0], ["M9", 173.0, 15.0], ["M9", 181.0, 5.0], ["M9", 181.0, 10.0], ["M9", 181.0, 15.0],
    ["M9", 273.0, 5.0], ["M9", 273.0, 10.0], ["M9", 273.0, 15.0], ["M9", 281.0, 5.0], ["M9", 281.0, 10.0], ["M9", 281.0, 15.0],
    ["M9", 373.0, 5.0], ["M9", 373.0, 10.0], ["M9", 373.0, 15.0], ["M9", 381.0, 5.0], ["M9", 381.0, 10.0], ["M9", 381.0, 15.0],
    ["M9", 473.0, 5.0], ["M9", 473.0, 10.0], ["M9", 473.0, 15.0], ["M9", 481.0, 5.0], ["M9", 481.0, 10.0], ["M9", 481.0, 15.0],
    ["M9", 573.0, 5.0], ["M9", 573.0, 10.0], ["M9", 573.0, 15.0], ["M9", 581.0, 5.0], ["M9", 581.0, 10.0], ["M9", 581.0, 15.0],
    ["M9", 673.0, 5.0], ["M9", 673.0, 10.0], ["M9", 673.0, 15.0], ["M9", 681.0, 5.0], ["M9", 681.0, 10.0], ["M9", 681.0, 15.0],
    ["M9", 773.0, 5.0], ["M9", 773.0, 10.0], ["M9", 773.0, 15.0], ["M9", 781.0, 5.0], ["M9", 781.0, 10.0], ["M9", 781.0, 15.0],
    ["M9", 873.0, 5.0], ["M9", 873.0, 10.0], ["M9", 873.0, 15.0], ["M9", 881.0, 5.0], ["M9", 881.0, 10.0], ["M9", 881.0, 15.0],
    ["M9", 23.0, 55.0], ["M9", 23.0, 60.0], ["M9", 23.0, 65.0], ["M9", 31.0, 55.0], ["M9", 31.0, 60.0], ["M9", 31.0, 65.0],
    ["M9", 123.0, 55.0], ["M9", 123.0, 60.0], ["M9", 123.0, 65.0], ["M9", 131.0, 55.0], ["M9", 131.0, 60.0], ["M9", 131.0, 65.0],
    ["M9", 223.0, 55.0], ["M9", 223.0, 60.0], ["M9", 223.0, 65.0], ["M9", 231.0, 55.0], ["M9", 231.0, 60.0], ["M9", 231.0, 65.0],
    ["M9", 323.0, 55.0], ["M9", 323.0, 60.0], ["M9", 323.0, 65.0], ["M9", 331.0, 55.0], ["M9", 331.0, 60.0], ["M9", 331.0, 65.0],
    ["M9", 423.0, 55.0], ["M9", 423.0, 60.0], ["M9", 423.0, 65.0], ["M9", 431.0, 55.0], ["M9", 431.0, 60.0], ["M9", 431.0, 65.0],
    ["M9", 523.0, 55.0], ["M9", 523.0, 60.0], ["M9", 523.0, 65.0], ["M9", 531.0, 55.0], ["M9", 531.0, 60.0], ["M9", 531.0, 65.0],
    ["M9", 623.0, 55.0], ["M9", 623.0, 60.0], ["M9", 623.0, 65.0], ["M9", 631.0, 55.0], ["M9", 631.0, 60.0], ["M9", 631.0, 65.0],
    ["M9", 723.0, 55.0], ["M9", 723.0, 60.0], ["M9", 723.0, 65.0], ["M9", 731.0, 55.0], ["M9", 731.0, 60.0], ["M9", 731.0, 65.0],
    ["M9", 823.0, 55.0], ["M9", 823.0, 60.0], ["M9", 823.0, 65.0], ["M9", 831.0, 55.0], ["M9", 831.0, 60.0], ["M9", 831.0, 65.0],
    ["M9", 923.0, 55.0], ["M9", 923.0, 60.0], ["M9", 923.0, 65.0], ["M9", 931.0, 55.0], ["M9", 931.0, 60.0], ["M9", 931.0, 65.0],
]

# Reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the cluster reset is asynchronous to clk and passes the two-flop reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
