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
# along the die. Each 16 um pad covers two M9 straps of its own supply, and each of them takes three
# points 5 um apart, since a single point a bump overstates the spreading in M9. The lists are written
# by scripts/bump_sources.py 970.092 69.39 (the die's width and height in um).
[power]
mode = "func"
sources.VDD = [
    ["M9", 18.7, 5.0], ["M9", 18.7, 10.0], ["M9", 18.7, 15.0], ["M9", 27.1, 5.0], ["M9", 27.1, 10.0], ["M9", 27.1, 15.0],
    ["M9", 118.7, 5.0], ["M9", 118.7, 10.0], ["M9", 118.7, 15.0], ["M9", 127.1, 5.0], ["M9", 127.1, 10.0], ["M9", 127.1, 15.0],
    ["M9", 218.7, 5.0], ["M9", 218.7, 10.0], ["M9", 218.7, 15.0], ["M9", 227.1, 5.0], ["M9", 227.1, 10.0], ["M9", 227.1, 15.0],
    ["M9", 318.7, 5.0], ["M9", 318.7, 10.0], ["M9", 318.7, 15.0], ["M9", 327.1, 5.0], ["M9", 327.1, 10.0], ["M9", 327.1, 15.0],
    ["M9", 418.7, 5.0], ["M9", 418.7, 10.0], ["M9", 418.7, 15.0], ["M9", 427.1, 5.0], ["M9", 427.1, 10.0], ["M9", 427.1, 15.0],
    ["M9", 518.7, 5.0], ["M9", 518.7, 10.0], ["M9", 518.7, 15.0], ["M9", 527.1, 5.0], ["M9", 527.1, 10.0], ["M9", 527.1, 15.0],
    ["M9", 618.7, 5.0], ["M9", 618.7, 10.0], ["M9", 618.7, 15.0], ["M9", 627.1, 5.0], ["M9", 627.1, 10.0], ["M9", 627.1, 15.0],
    ["M9", 718.7, 5.0], ["M9", 718.7, 10.0], ["M9", 718.7, 15.0], ["M9", 727.1, 5.0], ["M9", 727.1, 10.0], ["M9", 727.1, 15.0],
    ["M9", 818.7, 5.0], ["M9", 818.7, 10.0], ["M9", 818.7, 15.0], ["M9", 827.1, 5.0], ["M9", 827.1, 10.0], ["M9", 827.1, 15.0],
    ["M9", 918.7, 5.0], ["M9", 918.7, 10.0], ["M9", 918.7, 15.0], ["M9", 927.1, 5.0], ["M9", 927.1, 10.0], ["M9", 927.1, 15.0],
    ["M9", 68.7, 55.0], ["M9", 68.7, 60.0], ["M9", 68.7, 65.0], ["M9", 77.1, 55.0], ["M9", 77.1, 60.0], ["M9", 77.1, 65.0],
    ["M9", 168.7, 55.0], ["M9", 168.7, 60.0], ["M9", 168.7, 65.0], ["M9", 177.1, 55.0], ["M9", 177.1, 60.0], ["M9", 177.1, 65.0],
    ["M9", 268.7, 55.0], ["M9", 268.7, 60.0], ["M9", 268.7, 65.0], ["M9", 277.1, 55.0], ["M9", 277.1, 60.0], ["M9", 277.1, 65.0],
    ["M9", 368.7, 55.0], ["M9", 368.7, 60.0], ["M9", 368.7, 65.0], ["M9", 377.1, 55.0], ["M9", 377.1, 60.0], ["M9", 377.1, 65.0],
    ["M9", 468.7, 55.0], ["M9", 468.7, 60.0], ["M9", 468.7, 65.0], ["M9", 477.1, 55.0], ["M9", 477.1, 60.0], ["M9", 477.1, 65.0],
    ["M9", 568.7, 55.0], ["M9", 568.7, 60.0], ["M9", 568.7, 65.0], ["M9", 577.1, 55.0], ["M9", 577.1, 60.0], ["M9", 577.1, 65.0],
    ["M9", 668.7, 55.0], ["M9", 668.7, 60.0], ["M9", 668.7, 65.0], ["M9", 677.1, 55.0], ["M9", 677.1, 60.0], ["M9", 677.1, 65.0],
    ["M9", 768.7, 55.0], ["M9", 768.7, 60.0], ["M9", 768.7, 65.0], ["M9", 777.1, 55.0], ["M9", 777.1, 60.0], ["M9", 777.1, 65.0],
    ["M9", 868.7, 55.0], ["M9", 868.7, 60.0], ["M9", 868.7, 65.0], ["M9", 877.1, 55.0], ["M9", 877.1, 60.0], ["M9", 877.1, 65.0],
]
sources.VSS = [
    ["M9", 72.9, 5.0], ["M9", 72.9, 10.0], ["M9", 72.9, 15.0], ["M9", 81.3, 5.0], ["M9", 81.3, 10.0], ["M9", 81.3, 15.0],
    ["M9", 172.9, 5.0], ["M9", 172.9, 10.0], ["M9", 172.9, 15.0], ["M9", 181.3, 5.0], ["M9", 181.3, 10.0], ["M9", 181.3, 15.0],
    ["M9", 272.9, 5.0], ["M9", 272.9, 10.0], ["M9", 272.9, 15.0], ["M9", 281.3, 5.0], ["M9", 281.3, 10.0], ["M9", 281.3, 15.0],
    ["M9", 372.9, 5.0], ["M9", 372.9, 10.0], ["M9", 372.9, 15.0], ["M9", 381.3, 5.0], ["M9", 381.3, 10.0], ["M9", 381.3, 15.0],
    ["M9", 472.9, 5.0], ["M9", 472.9, 10.0], ["M9", 472.9, 15.0], ["M9", 481.3, 5.0], ["M9", 481.3, 10.0], ["M9", 481.3, 15.0],
    ["M9", 572.9, 5.0], ["M9", 572.9, 10.0], ["M9", 572.9, 15.0], ["M9", 581.3, 5.0], ["M9", 581.3, 10.0], ["M9", 581.3, 15.0],
    ["M9", 672.9, 5.0], ["M9", 672.9, 10.0], ["M9", 672.9, 15.0], ["M9", 681.3, 5.0], ["M9", 681.3, 10.0], ["M9", 681.3, 15.0],
    ["M9", 772.9, 5.0], ["M9", 772.9, 10.0], ["M9", 772.9, 15.0], ["M9", 781.3, 5.0], ["M9", 781.3, 10.0], ["M9", 781.3, 15.0],
    ["M9", 872.9, 5.0], ["M9", 872.9, 10.0], ["M9", 872.9, 15.0], ["M9", 881.3, 5.0], ["M9", 881.3, 10.0], ["M9", 881.3, 15.0],
    ["M9", 22.9, 55.0], ["M9", 22.9, 60.0], ["M9", 22.9, 65.0], ["M9", 31.3, 55.0], ["M9", 31.3, 60.0], ["M9", 31.3, 65.0],
    ["M9", 122.9, 55.0], ["M9", 122.9, 60.0], ["M9", 122.9, 65.0], ["M9", 131.3, 55.0], ["M9", 131.3, 60.0], ["M9", 131.3, 65.0],
    ["M9", 222.9, 55.0], ["M9", 222.9, 60.0], ["M9", 222.9, 65.0], ["M9", 231.3, 55.0], ["M9", 231.3, 60.0], ["M9", 231.3, 65.0],
    ["M9", 322.9, 55.0], ["M9", 322.9, 60.0], ["M9", 322.9, 65.0], ["M9", 331.3, 55.0], ["M9", 331.3, 60.0], ["M9", 331.3, 65.0],
    ["M9", 422.9, 55.0], ["M9", 422.9, 60.0], ["M9", 422.9, 65.0], ["M9", 431.3, 55.0], ["M9", 431.3, 60.0], ["M9", 431.3, 65.0],
    ["M9", 522.9, 55.0], ["M9", 522.9, 60.0], ["M9", 522.9, 65.0], ["M9", 531.3, 55.0], ["M9", 531.3, 60.0], ["M9", 531.3, 65.0],
    ["M9", 622.9, 55.0], ["M9", 622.9, 60.0], ["M9", 622.9, 65.0], ["M9", 631.3, 55.0], ["M9", 631.3, 60.0], ["M9", 631.3, 65.0],
    ["M9", 722.9, 55.0], ["M9", 722.9, 60.0], ["M9", 722.9, 65.0], ["M9", 731.3, 55.0], ["M9", 731.3, 60.0], ["M9", 731.3, 65.0],
    ["M9", 822.9, 55.0], ["M9", 822.9, 60.0], ["M9", 822.9, 65.0], ["M9", 831.3, 55.0], ["M9", 831.3, 60.0], ["M9", 831.3, 65.0],
    ["M9", 922.9, 55.0], ["M9", 922.9, 60.0], ["M9", 922.9, 65.0], ["M9", 931.3, 55.0], ["M9", 931.3, 60.0], ["M9", 931.3, 65.0],
]

# Reset pin
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the cluster reset is asynchronous to clk and passes the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the cluster reset is asynchronous to scan_clk as well, and the shift mode leaves scan_en free, so the same synchronizer's first flop takes it on its data input"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"
