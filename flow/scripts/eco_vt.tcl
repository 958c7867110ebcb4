# Vt swap on the routed database: the last setup misses
#
# Reads the final database with its extracted parasitics at both corners and
# the level's constraints, as eco.tcl does. For each endpoint that misses
# setup, the cells on its worst path (flops and clock gates aside) move one Vt
# step faster, R to L to SL, the slowest cell first, as long as the endpoint
# still misses. A swap is kept only where it raises the endpoint's setup
# slack and leaves the worst hold slack of the design no lower than it was
# and no lower than ECO_VT_HOLD_MARGIN ps (default 2). A Vt flavor has the same
# footprint and pins, so the routing stays as it is, and the round writes
# 6_1_fill.odb for the final report and the GDS. On the partition of run
# record stream_mend_2 the second ECO round left four lane inputs at up to
# -15.7 ps of setup behind HB4xp67 hold buffers, whose wires the rerouting
# had made longer.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set hold_margin [expr {[info exists ::env(ECO_VT_HOLD_MARGIN)] && $::env(ECO_VT_HOLD_MARGIN) ne "" ? $::env(ECO_VT_HOLD_MARGIN) : 2.0}]
# Endpoints with less setup slack than ECO_VT_SETUP_MARGIN ps (default 0) are
# taken as missing: at the top, flat timing reads a path through a partition
# a few ps worse than the partition's timing view does (-4.7 ps flat on
# scan_in[4] into u_stream1 where the top passed, run record top_mend_2)
set setup_margin [expr {[info exists ::env(ECO_VT_SETUP_MARGIN)] && $::env(ECO_VT_SETUP_MARGIN) ne "" ? $::env(ECO_VT_SETUP_MARGIN) : 0.0}]

proc vt_report {stage} {
  puts [format "eco_vt: %s: setup %.1f ps (%d endpoints miss), hold %.1f ps" $stage \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [sta::endpoint_violation_count max] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
vt_report before

# The next faster flavor of a master, or "" at SLVT or for a cell with no such flavor
proc faster_master {name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavor]} {
    return ""
  }
  set next [expr {$flavor eq "R" ? "L" : "SL"}]
  if {[[ord::get_db] findMaster $stem$next] eq "NULL"} {
    return ""
  }
  return $stem$next
}

set swapped 0
set left 0
set hold_floor [expr {min(1e12 * [sta::worst_slack_cmd min], 0.0)}]
# The endpoints and the cells on their worst paths are read before any swap,
# since a swap leaves the path objects behind (the session crashed on the next
# path otherwise)
set plans {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  # Cells on the path with their delay
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [get_property $pin is_hierarchical] == 0 && $previous ne ""} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL"} {
        set master [[$inst getMaster] getName]
        if {![string match *DFF* $master] && ![string match SDF* $master] && ![string match ICG* $master]} {
          lappend cells [list [expr {$arrival - $previous}] [$inst getName]]
        }
      }
    }
    set previous $arrival
  }
  lappend plans [list $endpoint $cells]
}
foreach plan $plans {
  lassign $plan endpoint cells
  if {![llength [get_pins -quiet $endpoint]]} {
    incr left
    continue
  }
  foreach cell [lsort -real -decreasing -index 0 $cells] {
    set slack [get_property [get_pins $endpoint] slack_max]
    if {$slack >= $setup_margin} {
      break
    }
    set name [lindex $cell 1]
    set inst [$block findInst $name]
    while {[set new [faster_master [[$inst getMaster] getName]]] ne ""} {
      set current [[$inst getMaster] getName]
      set before [get_property [get_pins $endpoint] slack_max]
      replace_cell [get_cells $name] [lindex [get_lib_cells */$new] 0]
      set after [get_property [get_pins $endpoint] slack_max]
      set hold [get_property [get_pins $endpoint] slack_min]
      set worst_hold [expr {1e12 * [sta::worst_slack_cmd min]}]
      if {$after <= $before || $hold < $hold_margin || $worst_hold < $hold_floor} {
        # Take the swap back
        replace_cell [get_cells $name] [lindex [get_lib_cells */$current] 0]
        break
      }
      incr swapped
      puts [format "eco_vt: %s %s to %s, %s setup %.1f to %.1f ps, its hold %.1f ps" $name $current $new $endpoint $before $after $hold]
      if {$after >= $setup_margin} {
        break
      }
    }
  }
  if {[get_property [get_pins $endpoint] slack_max] < $setup_margin} {
    incr left
  }
}
puts "eco_vt: $swapped swaps, $left endpoints still missing setup"
vt_report after
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
