# vmu_top, scan shift mode (ps, fF)

# core_clk and fab_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift
# Shift mode: every scan flip-flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: every clock gate is open and scan_out shows the chain ends.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets
# The tester takes 3.0 ns of the 10 ns shift cycle on each side.
source /opt/signoff/sdc.tcl
set core_mean [at_mean_arrival core_clk]
set fab_mean [at_mean_arrival fab_clk]

# Chain 0 begins with the fab_clk flip-flops, so scan_in[0] is timed against fab_clk.
set core_inputs [get_ports -filter "direction == input" {op_* res_* scan_en scan_mode scan_in[1]
  scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
  scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_mean -max 3000 $core_inputs
set_input_delay {*}$core_mean -min 0 $core_inputs

set core_outputs [get_ports -filter "direction == output" {op_* res_* scan_*}]
set_output_delay {*}$core_mean -max 3000 $core_outputs
set_output_delay {*}$core_mean -min 0 $core_outputs

set fab_inputs [concat [get_ports -filter "direction == input" {ahb_* fab_rst_n}] [get_ports {scan_in[0]}]]
set_input_delay {*}$fab_mean -max 3000 $fab_inputs
set_input_delay {*}$fab_mean -min 0 $fab_inputs

set fab_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fab_mean -max 3000 $fab_outputs
set_output_delay {*}$fab_mean -min 0 $fab_outputs

# Core reset
# core_rst_n asserts asynchronously and is released through a synchronizer, so it has no input
# delay. Its assertion must still reach every register that it clears within one core cycle.
set_max_delay 943 -ignore_clock_latency -from [get_ports core_rst_n]
# The synchronizer's first stage resolves the release, so no hold check applies.
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and fab_clk
# The functional crossings keep their bound of one core cycle. Where a chain passes from fab_clk
# to core_clk, its lockup latch gives the hop half a shift cycle, which the bound also covers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Same bound for the path back to fab_clk.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Held data and synchronized control bits need no hold check, nor does the hop out of a lockup
# latch, which changes only half a shift cycle after the capturing edge.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Same for the path back to fab_clk.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
