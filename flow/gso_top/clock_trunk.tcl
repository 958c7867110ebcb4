# core_clk tree set-up

source $::env(FLOW_TOP_DIR)/geometry.tcl

set block [ord::get_db_block]

# Take the partitions' core_clk pins off the clock before the tree is built.
# The tree builder would put them on its macro tree, which it does not balance
# against the register tree. post_cts.tcl hangs them on a trunk of their own,
# timed from the partition's latency behind its pin.
set clock_net [[$block findBTerm core_clk] getNet]
set taken 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] == "core_clk"} {
    $iterm disconnect
    incr taken
  }
}
if {$taken != 4} {
  utl::error FLW 22 "expected 4 partition clock pins on [$clock_net getName], found $taken"
}
puts "clock_trunk: 4 partition clock pins taken off [$clock_net getName]"

# The order register files' read and write clock gates become ICGx4 beside
# their clock pins, as in the partition; as ICGx1 they drove the files' clock
# pins with about 390 ps of slew at SS (run record top_route_3)
source $::env(FLOW_TOP_DIR)/../scripts/regfile_gates.tcl
size_regfile_gates 8
detailed_placement
check_placement -verbose

# Build the stock tree on the top's own flops, clock gates and the gated SRAM clocks,
# with its wires estimated on M5, where the clock is routed
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L]

# Regional tree (TOP_CLOCK_TREE = regions): a root a region, one tree each
if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  source $::env(FLOW_TOP_DIR)/region_roots.tcl
}
