# Stream partition constraints
set_units -time ps -capacitance fF

# Clocks
set core_period [dict get {func 943 shift 10000} $mode]
set ring_period [dict get {func 5000 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files twice as much, because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drivers and loads
# Timing views are written with TIMING_VIEW=1, because write_timing_model counts
# the driving cell of the clock port into every arc.
set timing_view [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW)}]
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budget
# One budget for all four placements, per interface group: the worst of the four
# instances on the routed top (Integration notes, Port budgets), with 10 ps of
# margin, maxima at SS and minima at FF, in ps after the mean clock arrival at
# the partition's registers. Inputs give the data's arrival at the pins, outputs
# the time that the top needs after them.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

proc set_port_budget {reference ports input_min input_max output_min output_max} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {$input_max ne ""} {
    set_input_delay {*}$reference -max $input_max $inputs
    set_input_delay {*}$reference -min $input_min $inputs
  }
  if {$output_max ne ""} {
    set_output_delay {*}$reference -max $output_max $outputs
    set_output_delay {*}$reference -min $output_min $outputs
  }
}

# Lanes, credits, order, configuration ready, output stage and core reset
set_port_budget $core_reference {in*_valid in*_marker in*_cut in*_eop in*_data[*]} 10 676 "" ""
set_port_budget $core_reference {credit[*] boundary_credit[*]} "" "" -16 745
set_port_budget $core_reference {order_valid order_lane[*] order_ready} 23 415 -33 337
set_port_budget $core_reference {config_ready} "" "" 2 319
set_port_budget $core_reference {out_ready out_valid out_data[*] out_keep[*] out_eop} 34 289 -47 811
set_port_budget $core_reference {core_rst_n} 41 290 "" ""

# Test controls, which sign-off's modes hold by case analysis; the flow leaves
# them free, at the floorplan's estimate
set_port_budget $core_reference {scan_en test_mode} 5 170 "" ""

# Register ring and ring reset
set_port_budget $ring_reference {ring_in_valid ring_in_data[*] ring_rst_n ring_out_valid ring_out_data[*]} 167 1435 -189 208

# Scan chains
# The budgets hold the top's scan budget of 470 ps at its pins in functional
# mode. Scan shift moves that to 4000 ps and keeps the rest.
set scan_shift [dict get {func 0 shift 3530} $mode]
set_port_budget $core_reference {scan_in[0] scan_out[0]} 24 [expr {741 + $scan_shift}] 15 [expr {655 + $scan_shift}]
set_port_budget $ring_reference {scan_in[1] scan_out[1]} 166 [expr {958 + $scan_shift}] -115 [expr {451 + $scan_shift}]

# Crossings between core_clk and ring_clk
# Bound every path between the two domains by one core period and drop its hold
# check. Each path ends at a synchronizer or carries data held steady until a
# synchronized qualifier arrives at least two cycles later, so only its delay matters.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
