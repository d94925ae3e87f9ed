# vmu_tile after leakage recovery: the closed tile with cells swapped to RVT in place
include = "signoff/vmu_tile.common.toml"

[files]
synth = "build/tile/results/asap7/vmu_tile/base/1_2_yosys.v"
odb = "build/tile_eco/results/asap7/vmu_tile/eco/6_final.odb"
gds = "build/tile_eco/results/asap7/vmu_tile/eco/6_final.gds"

# Only cell flavours may change. The twins share outline and pins, and the clock tree and the
# port cones were not swapped, so every cell keeps its place and every wire its shape.
[frozen]
start = "build/tile/results/asap7/vmu_tile/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
