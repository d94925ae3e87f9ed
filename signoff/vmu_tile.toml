# vmu_tile as closed
include = "signoff/vmu_tile.common.toml"

[files]
synth = "build/tile/results/asap7/vmu_tile/base/1_2_yosys.v"
odb = "build/tile/results/asap7/vmu_tile/base/6_final.odb"
gds = "build/tile/results/asap7/vmu_tile/base/6_final.gds"
