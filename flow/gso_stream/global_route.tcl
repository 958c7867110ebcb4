# Stream partition global routing resources
# Reserve more of M3 than the platform's 0.25, because detailed routing spent
# four iterations of 25 minutes on M3 spacing with the stock setting, and less
# of M4 to M6, whose wide pitch routes easily. M2 keeps 0.25. The register file
# columns leave only M6 for the horizontal nets over them, and the stock 0.25
# there overflowed once the band grew. The placer never reads these, since
# they are set here.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M6 0.10

# Clock nets without the tree's non-default rule. With it, the incremental
# route after slew repair stopped on GRT-0183 (heap underflow during 3D maze
# routing) on the slot clock root clknet_0_u_queue[3]/slot_clock[0] in the
# partition's fourth pass; the rule is double spacing, which sign-off does not
# judge, and the clock keeps its own layers (M4 to M6).
set ndr_cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] == "CLOCK" && [$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
puts "global_route: non-default rule taken off $ndr_cleared clock nets"
