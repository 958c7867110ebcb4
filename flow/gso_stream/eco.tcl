# ECO round on the routed partition
#
# The first full sign-off run of the routed partition (run record
# stream_route_1) found slew over the limit on 112 pins, hold misses at FF on
# 264 endpoints and at 126 outputs, three setup misses, and four nets without
# full parasitics. This round reads the final database with its extracted
# parasitics at both corners, reads the constraints again so that the port
# budgets count from the routed tree's mean arrival, repairs slew, setup and
# hold, moves only new and resized cells, routes again the nets that changed
# and the nets named in ECO_REROUTE_NETS, fills the rows and writes
# 6_1_fill.odb for the final report and the GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Extracted parasitics at each corner, then the constraints with the tree built
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(STREAM_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Cells as they are before the edits, so that only new and resized cells move
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The kit's delay cells for hold, as in the tree's repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

remove_fillers
global_route -start_incremental
repair_design -verbose
# No buffer removal and no pin swaps: their nets would keep old wires to pins
# of unchanged cells, which the router would not see as changed
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Lock the cells that kept their place and master, legalize the rest
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
  } elseif {![$inst isFixed]} {
    incr moved
  }
}
puts "eco: $moved new or resized cells to legalize"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "LOCKED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Route again every signal net on a new or resized cell, and on each cell
# that abuts one. In the first round (run record stream_route_1) the router
# stopped on DRT-1231 at a pin of an untouched register beside new hold
# buffers, whose access points the neighbours had taken.
set reach [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
set new_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
    set box [$inst getBBox]
    lappend new_boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  }
}
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set changed {}
set neighbours 0
proc add_nets {inst} {
  upvar changed changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach box $new_boxes {
  lassign $box x0 y0 x1 y1
  foreach inst [dict get $rows $y0] {
    set other [$inst getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1} {
      add_nets $inst
      incr neighbours
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: wires of [dict size $changed] nets on [llength $new_boxes] new or resized cells and their neighbours destroyed"

# Nets that the extraction found without full parasitics are routed again
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net == "NULL"} {
      utl::error FLW 30 "ECO net $name not found"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: wire of $name destroyed"
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
eco_report "after repair, global-route parasitics for the changed nets"

# Save the round before detailed routing, which eco_route.tcl runs
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
