include = "signoff/angora_tile4.limits.toml"
design = "designs/angora_tile4.json"

[files]
synth = "build/angora_tile4/synth/1_synth.v"
odb = "build/angora_tile4/final/6_final.odb"
gds = "build/angora_tile4/final/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/angora_tile4_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/angora_tile_shift.sdc"]

# Tile budgets, derived from the top's in the specification (Timing budgets of the tile)
[[timing.port]]
name = ["in_data*", "in_cfg", "in_valid", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.155]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["out_ready*"]
modes = ["func"]
input_ns = [-0.030, 0.540]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 0.660]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["out_data*", "out_addr*", "out_valid*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.460]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# In shift the reset and the input link still come from the top's registers beside the tile
[[timing.port]]
name = ["in_data*", "in_cfg", "in_valid", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The functional mode holds scan_en at 0, and the shift mode times it from the top's pin, at half the
# test period plus 2,000 ps for the top's buffer tree
[[timing.port]]
name = ["scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 7.000]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Clock pin driver
[[timing.port]]
name = ["clk"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
