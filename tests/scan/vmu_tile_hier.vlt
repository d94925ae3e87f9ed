`verilator_config

// The tile is built once as a block of its own. Flattened into the top, its 16 copies kept a single
// optimization pass of Verilator busy for five minutes.
hier_block -module "vmu_tile"
