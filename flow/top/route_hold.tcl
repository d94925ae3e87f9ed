# Routing layers and scan controls for the global route

# The router blocks a free layer that lies between an obstruction below and the end of the layer
# range above, so with M7 as the top layer it saw no tracks over the tiles, whose abstract
# obstructs M1 to M6. M8 joins the range here with no capacity, which leaves M7 over the tiles to
# the operands and results, and the post-route hook sets the range back to M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M8 1.0

# M7 carries only the straight operand and result wires over the tiles, with no cell pins below
# to crowd it, so it gets its full track count. With the platform's 25% reduction the routing
# cells beside the grid's pads filled up and 877 gcells still overflowed after 20 extra
# iterations; with none, one did.
set_global_routing_layer_adjustment M7 0.0

# Port delays against the tree as it stands
# The stage reads the SDC written after the tree, whose port delays count from one register
# chosen then as nearest the mean arrival. On the same global-route database, op_valid to the
# far slices' clock-gate enables read +2.0 ps against that register and -15.4 ps after a fresh
# read of the SDC, as sign-off reads it. Reading it again here picks the reference anew.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# Operand hold guard
# The operand inputs' hold counts from the register nearest the registers' mean arrival, picked
# when the SDC is read. With the extracted wires after the detailed route that pick and the
# arrivals moved: inputs repaired here to +5 ps missed hold by up to 16.8 ps in sign-off, and the
# closure ECO's 151 buffers then cost a second full detailed route (run R15). The repair below
# therefore works to 20 ps more on those inputs. On the routed trunk (R35) the 1,050 inputs lost
# 10.8 ps of hold on average from this stage to the routed top and 19.5 ps at the 90th percentile,
# and the few that lost up to 35.2 ps still had room: the routed top's worst input read +1.9 ps,
# which the closure ECO took to 3 ps with one buffer. The guard therefore stays at 20 ps. Sign-off's
# constraints are not changed.
set_input_delay {*}[at_mean_arrival core_clk] -min -20 [get_ports -filter "direction == input" {op_* res_*}]

# Setup repair after routing must not chase shift paths at 943 ps, as after placement. The
# post-route hook releases them again.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Slew margin for this stage
# On R18's routed top, the flow's extraction read 344 ps of slew at an inverter in bank 3's wrapper
# (limit 320 ps) that the global route's estimate had passed. This stage repairs slew to 20% under
# the limit, which took 13 buffers and 34 resized cells on R18's tree (run R19), so that the
# closure ECO has few cells to add and route.
set ::env(SLEW_MARGIN) 20

# Trunk wires aside
# The global route's estimate gives a net that has a wire no wire delay at all (R34), which would
# time the trunk as an ideal clock. The trunk's wires are taken off their nets for this stage, so
# that the global route routes the trunk nets and its estimate times them, and the post-route hook
# puts the wires back. The detailed route then holds them as they are (trunk_hold.tcl).
source $::env(TOP_FLOW_DIR)/trunk.tcl
set trunk_wires [open $::env(RESULTS_DIR)/5_1_trunk_wires.tcl w]
foreach net [trunk_nets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    utl::error FLW 968 "trunk net [$net getName] has no wire ahead of the global route"
  }
  puts $trunk_wires [list [$net getName] [$wire length] [$wire getId]]
  $wire detach
}
close $trunk_wires
