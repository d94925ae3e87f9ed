# Closure ECO, second session: held wiring back to regular nets, then fill

read_db $::env(ECO_ROUTED_DB)
set block [ord::get_db_block]

# Held nets
source $::env(TOP_FLOW_DIR)/held_wiring.tcl
set held [release_wiring $::env(ECO_HELD_FILE)]
utl::info FLW 997 "$held held nets back as regular wiring"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(ECO_DB)
