# vmu_top after leakage recovery: the closed top with cells swapped to RVT in place, and the
# recovered tile in every slot
include = "signoff/vmu_top.common.toml"

[files]
synth = "build/top/results/asap7/vmu_top/base/1_2_yosys.v"
odb = "build/top_eco/results/asap7/vmu_top/eco/6_final.odb"
gds = "build/top_eco/results/asap7/vmu_top/eco/6_final.gds"

# The recovered tile keeps its port cones as they were, so the closed tile's abstract and timing
# views still describe it. Its layout is the recovered one.
[[macro]]
name = "vmu_tile"
lef = "$tile_views/vmu_tile.lef"
gds = "build/tile_eco/results/asap7/vmu_tile/eco/6_final.gds"
lib = { slow = "$tile_views/vmu_tile_slow.lib", typical = "$tile_views/vmu_tile_typical.lib", fast = "$tile_views/vmu_tile_fast.lib" }

# Only cell flavours may change. The twins share outline and pins, so every cell keeps its place
# and every wire its shape. The recovery leaves the clock tree's cells and the port cones' LVT and
# RVT cells as they are, and its last pass also tries the port cones' SLVT cells for RVT and LVT.
[frozen]
start = "build/top/results/asap7/vmu_top/closed/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
