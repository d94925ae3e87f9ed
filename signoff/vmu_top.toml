# vmu_top as closed: the routed top after its closure ECO
include = "signoff/vmu_top.common.toml"

[files]
synth = "build/top/results/asap7/vmu_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/vmu_top/closed/6_final.odb"
gds = "build/top/results/asap7/vmu_top/closed/6_final.gds"

# Hardened lane, as closed
[[macro]]
name = "vmu_tile"
lef = "$tile_views/vmu_tile.lef"
gds = "build/tile/results/asap7/vmu_tile/base/6_final.gds"
lib = { slow = "$tile_views/vmu_tile_slow.lib", typical = "$tile_views/vmu_tile_typical.lib", fast = "$tile_views/vmu_tile_fast.lib" }
