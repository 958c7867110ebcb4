# Level the top's tree again on global-route parasitics, balance the partition
# trunk against it, then repair slew, setup and hold at both corners.
#
# The tree step levels the leaves on placement estimates with clock wires on
# M5. Routed globally, the sinks of the first routed top came 47 ps later on
# the mean and up to 134 ps later (run record top_route_2); its first sign-off
# run missed hold by 247 ps on 1,588 endpoints and setup by 461 ps, and the
# flat clock report read 842 ps of insertion and 309 ps of skew. Hold repair
# with global-route parasitics on that unbalanced tree fixed about one
# endpoint a minute and was stopped. This stage measures the leaves on the
# global route and levels them to their median: leaves that come early get
# delay buffers in front of their input, and leaves that come late lose delay
# buffers that the tree step put in front of them. Levelling to the median,
# not to the latest leaf, keeps the insertion where it is.
#
# Reads 5_1_grt_tree.odb (the flow's global route, saved by top.mk) and writes
# 5_1_grt.odb and 5_1_grt.sdc for the detailed route. TOP_GRT_REPAIR lists the
# repairs to run (design, setup, hold).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_tree.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
source $::env(FLOW_TOP_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FASTROUTE_TCL)
if {![grt::have_routes]} {
  utl::error FLW 30 "5_1_grt_tree.odb has no global routes"
}
foreach name {PARTITION_CLOCK_LATENCY PARTITION_CLOCK_LATENCY_FAST} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    utl::error FLW 31 "$name must be set for the levelling on global-route parasitics"
  }
}
set ::partition_latency $::env(PARTITION_CLOCK_LATENCY)
set ::partition_latency_fast $::env(PARTITION_CLOCK_LATENCY_FAST)
set ::delay_buffer BUFx2_ASAP7_75t_L
set repairs [expr {[info exists ::env(TOP_GRT_REPAIR)] ? $::env(TOP_GRT_REPAIR) : "design setup hold"}]
set level_tree [expr {![info exists ::env(TOP_GRT_LEVEL)] || $::env(TOP_GRT_LEVEL)}]

set ::clock_tree_built 1
uplevel #0 [list source $::env(TOP_SDC_FILE)]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set ::partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_stream* [$inst getName]]} {
    lappend ::partition_pins "[$inst getName]/core_clk"
  }
}
collect_top_sinks
collect_leaves
report_clock grt
if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  report_regions grt
  if {[[ord::get_db_block] findInst clk_ring_top] != "NULL"} {
    report_ring grt
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The leaves whose clock net comes out slowest against the placement estimate
# are the cause to mend in the tree; list the ten latest leaves with their
# driver chain, so that the record can name them
set means [leaf_means]
set order [lsort -real -decreasing -stride 2 -index 1 $means]
puts "grt_level: latest leaves at SS on global-route parasitics:"
foreach {leaf mean} [lrange $order 0 19] {
  puts [format "grt_level:   %-40s %6.1f ps  %4d sinks  %s" $leaf $mean [llength $::leaf_sinks($leaf)] \
    [[[$block findInst $leaf] getMaster] getName]]
}

# A delay buffer in front of a leaf, whose output net drives only that leaf
proc chain_buffer_of {leaf} {
  set block [ord::get_db_block]
  set input [leaf_input $leaf]
  if {$input == ""} {
    return ""
  }
  set net [[[$block findInst $leaf] findITerm $input] getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match clk_delay* [$inst getName]] &&
        [[$inst getMaster] getName] == $::delay_buffer} {
      return $inst
    }
  }
  return ""
}

# Take one delay buffer out: its loads move to its input net
proc remove_chain_buffer {inst} {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

# Level in the first session only. The repair session reads the levelled tree,
# since an edit by odb there leaves repair_design on EST-0104.
if {$level_tree} {
  set values [lsort -real [dict values $means]]
  set target [lindex $values [expr {[llength $values] / 2}]]
  puts [format "grt_level: leaves' means %.1f to %.1f ps at SS, median %.1f ps is the target" \
    [lindex $values 0] [lindex $values end] $target]

  # A BUFx2 in front of a leaf adds about 23 ps at SS, each further one about 17.5
  # The detailed placer's grid must be up before insert_buffer legalizes a new
  # buffer: in a fresh session it stopped on a division by zero (SIGFPE in
  # Opendp::pointOffMacro). The placement is legal, so nothing moves here, but
  # the estimate is made again after it, because insert_buffer stops on any
  # parasitics that an edit left stale (EST-0104).
  detailed_placement
  estimate_parasitics -global_routing
  global_route -start_incremental
  set raised 0
  set added 0
  dict for {leaf mean} $means {
    if {[leaf_input $leaf] != "" && $mean < $target - 8.0} {
      set count [expr {max(1, int(ceil(($target - $mean - 11.5) / 17.5)))}]
      chain_delay_buffers $leaf $count
      incr raised
      incr added $count
    }
  }

  # Take delay buffers out of late leaves after every insertion, since the
  # removal edits the database behind the estimator's back
  set lowered 0
  set removed 0
  dict for {leaf mean} $means {
    if {[leaf_input $leaf] != "" && $mean > $target + 12.0} {
      set count [expr {int(floor(($mean - $target - 3.0) / 17.5))}]
      set taken 0
      while {$taken < $count} {
        set buffer [chain_buffer_of $leaf]
        if {$buffer == ""} {
          break
        }
        remove_chain_buffer $buffer
        incr taken
      }
      if {$taken} {
        incr lowered
        incr removed $taken
      }
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_level.rpt
  estimate_parasitics -global_routing
  collect_leaves
  set means [leaf_means]
  set values [lsort -real [dict values $means]]
  puts [format "grt_level: %d leaves raised with %d delay buffers, %d lowered by %d; leaves' means now %.1f to %.1f ps at SS" \
    $raised $added $lowered $removed [lindex $values 0] [lindex $values end]]

  # Top up the leaves still early by more than 9 ps
  global_route -start_incremental
  set topped 0
  dict for {leaf mean} $means {
    if {$mean < $target - 9.0 && [leaf_input $leaf] != ""} {
      chain_delay_buffers $leaf [expr {max(1, int(round(($target - $mean) / 17.5)))}]
      incr topped
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_level.rpt
  estimate_parasitics -global_routing
  collect_leaves
  set means [leaf_means]
  set values [lsort -real [dict values $means]]
  puts [format "grt_level: %d leaves topped up; leaves' means now %.1f to %.1f ps at SS" $topped [lindex $values 0] [lindex $values end]]
  report_clock levelled
  if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
    report_regions levelled
  }

  # Land the top sinks' mean on the partition sinks' mean, or on the target that
  # balance_target gives (clock_arrivals.tcl), as the tree step does:
  # the delay that leaves equal and opposite offsets at SS and FF, counting a
  # delay buffer at FF as 0.55 of its delay at SS
  lassign [arrival_figures $::top_sinks slow] top_slow
  lassign [arrival_figures $::partition_pins slow] pin_slow
  lassign [arrival_figures $::top_sinks fast] top_fast
  lassign [arrival_figures $::partition_pins fast] pin_fast
  set offset_slow [expr {$top_slow - $pin_slow - [balance_target slow grt]}]
  set offset_fast [expr {$top_fast - $pin_fast - [balance_target fast grt]}]
  puts [format "grt_level: top sinks aimed %.1f ps at SS and %.1f ps at FF behind the partition pins" [balance_target slow grt] [balance_target fast grt]]
  set delay [expr {-($offset_slow + $offset_fast) / 1.55}]
  set driver [expr {$delay > 0 ? "clk_top_root" : "clk_partition_split"}]
  # A BUFx2 before the trunk's split adds about 19 ps at SS here; round down, so
  # that the partitions' flops never end up later than the top's at SS, where
  # the partitions' outputs and scan outputs have the least room
  set count [expr {int(floor(abs($delay) / 19.0))}]
  puts [format "grt_level: top sinks against partition sinks %+.1f ps at SS, %+.1f ps at FF: %d delay buffers before %s" \
    $offset_slow $offset_fast $count $driver]
  if {$count > 0} {
    global_route -start_incremental
    set location [lmap c [[$block findInst $driver] getLocation] {expr {double($c) / $dbu}}]
    for {set i 0} {$i < $count} {incr i} {
      if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
        # Insert by odb, since the regions' edits leave insert_buffer on EST-0104
        feed_buffer [[$block findInst $driver] findITerm A] {*}$location clk_trunk_delay_$i clk_trunk_delay_${i}_net $::delay_buffer
        continue
      }
      set net [get_full_name [get_nets -of_objects [get_pins $driver/A]]]
      insert_buffer -net $net -load_pins [list $driver/A] -buffer_cell $::delay_buffer -location $location \
        -buffer_name clk_trunk_delay -net_name clk_trunk_delay_net
    }
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_level.rpt
    estimate_parasitics -global_routing
  }
}
report_clock balanced
if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  report_regions balanced
}

# The port budgets count from the levelled tree's mean arrival
uplevel #0 [list source $::env(TOP_SDC_FILE)]
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $::env(FLOW_TOP_DIR)/slack_classes.tcl
report_slack_classes max
report_slack_classes min
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {slew cap fanout}

# Repairs with global-route parasitics, as the flow's global-route step makes
# them when its incremental repair is on
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {"design" in $repairs} {
  global_route -start_incremental
  repair_design_helper
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_level.rpt
  estimate_parasitics -global_routing
}
foreach kind {setup hold} {
  if {$kind ni $repairs} {
    continue
  }
  global_route -start_incremental
  # The incremental route inside repair_timing can stop on GRT-0229 (an edge
  # usage of 65535); the repair done up to there is kept and the rest skipped
  if {[catch {repair_timing_helper -$kind} message]} {
    puts "grt_level: $kind repair stopped: $message"
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_level.rpt
  estimate_parasitics -global_routing
  puts "grt_level: after $kind repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}
check_placement -verbose
report_clock repaired
if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  report_regions repaired
  if {[[ord::get_db_block] findInst clk_ring_top] != "NULL"} {
    report_ring repaired
  }
}
report_slack_classes max
report_slack_classes min
report_check_types -max_slew -max_capacitance -violators -digits 1 > $::env(REPORTS_DIR)/grt_level_electrical.rpt

if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  # Connect the supplies of the buffers that odb inserted
  global_connect
}
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
