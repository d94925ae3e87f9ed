# vmu_tile checks shared by the closed tile and its leakage recovery
include = "signoff/vmu_tile.limits.toml"
design = "designs/vmu_tile.json"

# The table SRAM lives in the top, which the bench simulates around the tile
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/vmu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vmu_tile_shift.sdc"]

# Port budgets, from the top's clock plan (see constraints/vmu_tile_func.sdc)
[[timing.port]]
name = ["rst_n", "in_*", "mod_*", "scan_en", "scan_mode", "scan_in"]
modes = ["func"]
input_ns = [-0.010, 0.400]

[[timing.port]]
name = ["clk_en"]
modes = ["func"]
input_ns = [-0.005, 0.120]

[[timing.port]]
name = ["out_*", "scan_out"]
modes = ["func"]
output_ns = [-0.030, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow replaces every flip-flop by a scan flip-flop after synthesis and stitches the chain from scan_in to scan_out by location"
