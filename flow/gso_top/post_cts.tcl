# Partition trunk, balance and repair after the tree

source $::env(FLOW_TOP_DIR)/geometry.tcl

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set ::delay_buffer BUFx2_ASAP7_75t_L
set ::trunk_buffer BUFx16f_ASAP7_75t_L

# Take the partition sinks' latency behind its clock pin from the partition's run record if given, else from its slow view
proc view_clock_latency {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set start [string first {pin("core_clk")} $text]
  set start [string first max_clock_tree_path $text [expr {$start < 0 ? [string length $text] : $start}]]
  if {$start < 0 || ![regexp -start $start {cell_rise[^\{]*\{\s*values\s*\(\s*"([-0-9.]+)"} $text -> latency]} {
    utl::error FLW 20 "no max_clock_tree_path on core_clk in $path"
  }
  regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
  return [expr {$unit == "ns" ? 1000.0 * $latency : $latency}]
}
if {[info exists ::env(PARTITION_CLOCK_LATENCY)] && $::env(PARTITION_CLOCK_LATENCY) != ""} {
  set ::partition_latency $::env(PARTITION_CLOCK_LATENCY)
  puts "post_cts: partition latency $::partition_latency ps from the partition's run record"
} else {
  set ::partition_latency [view_clock_latency $::env(PARTITION_SLOW_LIB)]
  puts "post_cts: partition latency $::partition_latency ps from $::env(PARTITION_SLOW_LIB)"
}
if {[info exists ::env(PARTITION_CLOCK_LATENCY_FAST)] && $::env(PARTITION_CLOCK_LATENCY_FAST) != ""} {
  set ::partition_latency_fast $::env(PARTITION_CLOCK_LATENCY_FAST)
} else {
  set ::partition_latency_fast [view_clock_latency [lindex [lsearch -all -inline $::env(FAST_LIB_FILES) *gso_stream*] 0]]
}
puts "post_cts: partition latency $::partition_latency_fast ps at the fast corner"

source $::env(FLOW_TOP_DIR)/clock_arrivals.tcl

# Insert one trunk buffer before some loads of a net, under fixed instance and net names
proc trunk_buffer {net_name loads x y buffer_name output_name} {
  set block [ord::get_db_block]
  insert_buffer -net $net_name -load_pins $loads -buffer_cell $::trunk_buffer -location [list $x $y] \
    -buffer_name $buffer_name -net_name $output_name

  # Take the numbers off the names that insert_buffer made unique
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[regexp "^${buffer_name}\\d*\$" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      $inst rename $buffer_name
      $output rename $output_name
      return
    }
  }
  utl::error FLW 21 "trunk buffer $buffer_name not found on $net_name"
}

# Hang the partitions' clock pins on their own trunk: a root at the clock pin,
# a repeater, and a split at the crossing of the channels, from which two equal
# branches run to the taps where each column's two clock pins face each other
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_stream* [$inst getName]]} {
    set iterm [$inst findITerm core_clk]
    $iterm connect $clock_net
    lappend partition_pins "[$inst getName]/core_clk"
  }
}
estimate_parasitics -placement
set column_pins(0) [lsearch -all -inline -regexp $partition_pins {u_stream[03]/}]
set column_pins(1) [lsearch -all -inline -regexp $partition_pins {u_stream[12]/}]
set column_x(0) [expr {$west_x + $partition_width / 2}]
set column_x(1) [expr {$east_x + $partition_width / 2}]
set split_x [expr {($column_x(0) + $column_x(1)) / 2}]
trunk_buffer [$clock_net getName] $partition_pins [expr {$core_inset + 1.0}] $channel_middle clk_partition_root clk_partition_trunk
trunk_buffer clk_partition_trunk $partition_pins [expr {$split_x / 2}] $channel_middle clk_partition_repeat clk_partition_repeated
trunk_buffer clk_partition_repeated $partition_pins $split_x $channel_middle clk_partition_split clk_partition_split_net
foreach column {0 1} {
  trunk_buffer clk_partition_split_net $column_pins($column) $column_x($column) $channel_middle clk_tap_column$column clk_column$column
}

# Route the partition trunk without the clock's non-default rule, which
# insert_buffer copies from the pin's net. With double spacing the router finds
# no access point on the partitions' 24 nm clock pins (DRT-0073).
foreach name {clk_partition_trunk clk_partition_repeated clk_partition_split_net clk_column0 clk_column1} {
  [$block findNet $name] setNonDefaultRule NULL
}


if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  # Regional tree: trunk to the region roots, latency matched at each root
  source $::env(FLOW_TOP_DIR)/region_trunk.tcl
} else {
  # Gather the tree builder's roots behind one buffer at the clock pin, so that
  # the pin drives two buffer inputs and no wire across the die
  set roots {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst getName] != "clk_partition_root"} {
      lappend roots "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  trunk_buffer [$clock_net getName] $roots [expr {$core_inset + 1.0}] $channel_middle clk_top_root clk_top_trunk
  estimate_parasitics -placement

  collect_top_sinks
  set ::partition_pins $partition_pins
  puts "post_cts: [llength $::top_sinks] top sinks, [llength $::sram_sinks] of them SRAM clock pins, [llength $::port_sinks] registers on port paths"

  report_clock built

  # Level the top tree's leaves to its late end at the slow corner. The tree builder
  # branches from the die centre inside the column channel, so the leaves in the
  # east strip's far corners come about 85 ps after the median leaf (the output
  # stages' port registers among them), while the broadcast copies in the margins
  # come early. Held to the mean, such a spread leaves hold misses across the
  # output stages that repair cannot close, and port registers far from the mean
  # that the port budgets count from. Every leaf whose mean lies more than 8 ps
  # before the target gets a chain of delay buffers in front of its input. The
  # target is the latest leaf's mean less 10 ps, at most TOP_LEVEL_CAP ps, so
  # that the partitions' flops behind their pins stay inside the insertion limit.
  # The chains are inserted in two passes, each measured once, since one
  # estimate of the whole top per buffer would take most of an hour.
  set ::level_cap [expr {[info exists ::env(TOP_LEVEL_CAP)] ? $::env(TOP_LEVEL_CAP) : 540.0}]
  collect_leaves
  set means [leaf_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set target [expr {min($latest - 10.0, $::level_cap)}]
  puts [format "post_cts: leaves' means %.1f to %.1f ps at SS, target %.1f ps" [tcl::mathfunc::min {*}[dict values $means]] $latest $target]
  # A BUFx2 in front of a leaf adds about 23 ps at SS, each further one about 17.5
  set raised 0
  set added 0
  dict for {leaf mean} $means {
    if {$mean > $target - 8.0 || [leaf_input $leaf] == ""} {
      continue
    }
    set count [expr {max(1, int(ceil(($target - $mean - 11.5) / 17.5)))}]
    chain_delay_buffers $leaf $count
    incr raised
    incr added $count
  }
  estimate_parasitics -placement
  set means [leaf_means]
  set topped 0
  dict for {leaf mean} $means {
    if {$mean < $target - 9.0 && [leaf_input $leaf] != ""} {
      chain_delay_buffers $leaf [expr {max(1, int(round(($target - $mean) / 17.5)))}]
      incr topped
    }
  }
  estimate_parasitics -placement
  set means [leaf_means]
  puts [format "post_cts: %d leaves raised with %d delay buffers, %d topped up; leaves' means now %.1f to %.1f ps at SS" \
    $raised $added $topped [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
  report_clock leveled

  # Land the partition sinks' mean on the top sinks' mean. The partition's own
  # tree scales from SS to FF more than the top's trunk and buffers, so no delay
  # balances both corners. Take the delay that leaves equal and opposite offsets
  # at SS and FF, counting a delay buffer at FF as 0.55 of its delay at SS.
  lassign [arrival_figures $::top_sinks slow] top_slow
  lassign [arrival_figures $partition_pins slow] pin_slow
  lassign [arrival_figures $::top_sinks fast] top_fast
  lassign [arrival_figures $partition_pins fast] pin_fast
  set offset_slow [expr {$top_slow - $pin_slow - $::partition_latency}]
  set offset_fast [expr {$top_fast - $pin_fast - $::partition_latency_fast}]
  set delay [expr {-($offset_slow + $offset_fast) / 1.55}]
  puts [format "post_cts: top sinks against partition sinks %+.1f ps at SS, %+.1f ps at FF, so delay the %s by %.1f ps at SS" \
    $offset_slow $offset_fast [expr {$delay > 0 ? "top tree" : "partition trunk"}] [expr {abs($delay)}]]
  if {$delay > 0} {
    delay_branch clk_top_root $delay
  } else {
    delay_branch clk_partition_split [expr {-$delay}]
  }
  report_clock balanced
}

# Read the constraints with the tree built, so that the port budgets count from its mean arrival
set ::clock_tree_built 1
uplevel #0 [list source $::env(TOP_SDC_FILE)]
set_wire_rc -clock -layer M5

# Legalize the trunk and delay buffers, then repair setup and hold at both corners
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_TOP_DIR)/slack_classes.tcl
report_slack_classes max
report_slack_classes min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock repaired
if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  report_regions repaired
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_slack_classes max
report_slack_classes min
