# Regional trunk and latency match after the tree

# Feed the region roots from one buffer at the clock pin along a backbone in
# the central channel, with a feeder repeater every TOP_TRUNK_SPAN um at most
set ::trunk_span [expr {[info exists ::env(TOP_TRUNK_SPAN)] && $::env(TOP_TRUNK_SPAN) != "" ? $::env(TOP_TRUNK_SPAN) : 60.0}]

# Roots: the region roots, and the clock gates that region_roots.tcl kept on
# the clock net with a tree of their own behind them
set roots {}
foreach region {WN WS CW CE CN CS MN MS EN ES} {
  if {[$block findInst clk_region_$region] != "NULL"} {
    lappend roots clk_region_$region
    set ::root_class(clk_region_$region) $region
  }
}
if {[llength $roots] == 0} {
  utl::error FLW 51 "no region roots (clk_region_*) in the database"
}
set roots [concat $roots $::gate_roots]
proc root_input {name} {
  return [expr {[string match ICG* [[[[ord::get_db_block] findInst $name] getMaster] getName]] ? "CLK" : "A"}]
}
proc root_pins {names} {
  return [lmap name $names {string cat $name / [root_input $name]}]
}
proc root_iterm {name} {
  return [[[ord::get_db_block] findInst $name] findITerm [root_input $name]]
}
proc roots_of {roots pattern {keep 1}} {
  set found {}
  foreach root $roots {
    if {[regexp $pattern $::root_class($root)] == $keep} {
      lappend found $root
    }
  }
  return $found
}
# Chain delay buffers in front of a root until its output is later by the
# given delay at SS
set ::delay_index 0
proc delay_root {root delay} {
  set block [ord::get_db_block]
  set output [expr {[root_input $root] == "CLK" ? "GCLK" : "Y"}]
  sta::worst_slack_cmd max
  set start [dict get [corner_arrivals $root/$output] slow]
  lassign [inst_xy $root] x y
  set added 0
  while {[dict get [corner_arrivals $root/$output] slow] - $start < $delay - 6.0 && $added < 24} {
    feed_buffer [root_iterm $root] $x $y clk_delay_r$::delay_index clk_delay_r${::delay_index}_net $::delay_buffer
    incr ::delay_index
    incr added
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  puts [format "post_cts: %s delayed by %.1f ps with %d buffers" $root [expr {[dict get [corner_arrivals $root/$output] slow] - $start}] $added]
}
proc inst_xy {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Hang the roots straight on the clock net again, since the tree builder's
# net repair buffers the long wires to them, and take out those buffers
set taken 0
foreach root $roots {
  set iterm [root_iterm $root]
  if {[$iterm getNet] != $clock_net} {
    $iterm disconnect
    $iterm connect $clock_net
  }
}
set changed 1
while {$changed} {
  set changed 0
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match clk_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output != "NULL"} {
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output != "NULL"} {
          odb::dbNet_destroy $output
        }
        incr taken
        set changed 1
      } else {
        lappend nets $output
      }
    }
  }
}
puts "region_trunk: $taken buffers on the wires to the roots taken out"

# Build the backbone
set other_regions [roots_of $roots {^W} 0]
set far_regions [roots_of $roots {^E}]
trunk_buffer [$clock_net getName] [root_pins $roots] [expr {$core_inset + 1.0}] $channel_middle clk_top_root clk_top_trunk
set trunk_nets {clk_top_trunk}
if {[llength $other_regions]} {
  trunk_buffer clk_top_trunk [root_pins $other_regions] [expr {$split_x / 2}] $channel_middle clk_top_east clk_top_east_net
  trunk_buffer clk_top_east_net [root_pins $other_regions] $split_x $channel_middle clk_top_cross clk_top_cross_net
  lappend trunk_nets clk_top_east_net clk_top_cross_net
}
if {[llength $far_regions]} {
  trunk_buffer clk_top_cross_net [root_pins $far_regions] [expr {($split_x + $east_strip_x) / 2}] $channel_middle clk_top_east2 clk_top_east2_net
  trunk_buffer clk_top_east2_net [root_pins $far_regions] [expr {$east_strip_x + 2.0}] $channel_middle clk_top_far clk_top_far_net
  lappend trunk_nets clk_top_east2_net clk_top_far_net
}

# Add feeders from the backbone to each root, along x first and then y
# (the margins' along y first)
set feeders 0
set index 0
foreach root $roots {
  set region $::root_class($root)
  set iterm [root_iterm $root]
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  lassign [inst_xy [$driver getName]] dx dy
  lassign [inst_xy $root] rx ry
  set length [expr {abs($rx - $dx) + abs($ry - $dy)}]
  set stages [expr {int(ceil($length / $::trunk_span))}]
  for {set k [expr {$stages - 1}]} {$k >= 1} {incr k -1} {
    # Point k of the path, k stages of length / stages from the driver
    set along [expr {$length * $k / $stages}]
    if {[string match M* $region]} {
      # Climb the column channel first, then run along the margin, since
      # repeaters cannot stand over a partition
      if {$along <= abs($ry - $dy)} {
        set x $dx
        set y [expr {$dy + ($ry >= $dy ? 1 : -1) * $along}]
      } else {
        set x [expr {$dx + ($rx >= $dx ? 1 : -1) * ($along - abs($ry - $dy))}]
        set y $ry
      }
    } elseif {$along <= abs($rx - $dx)} {
      set x [expr {$dx + ($rx >= $dx ? 1 : -1) * $along}]
      set y $dy
    } else {
      set x $rx
      set y [expr {$dy + ($ry >= $dy ? 1 : -1) * ($along - abs($rx - $dx))}]
    }
    set iterm [feed_buffer $iterm $x $y clk_feed_${index}_$k clk_feed_${index}_${k}_net]
    lappend trunk_nets clk_feed_${index}_${k}_net
    incr feeders
  }
  puts [format "region_trunk: %-2s root %s at (%.1f, %.1f) um, %.1f um from %s, %d feeder stages" \
    $region $root $rx $ry $length [$driver getName] [expr {$stages - 1}]]
  incr index
}
foreach name $trunk_nets {
  [$block findNet $name] setNonDefaultRule NULL
}
global_connect
detailed_placement
estimate_parasitics -placement

collect_top_sinks
set ::partition_pins $partition_pins
collect_leaves
puts "post_cts: [llength $::top_sinks] top sinks in [llength [array names ::leaf_sinks]] regions, [llength $::sram_sinks] SRAM clock pins, [llength $::port_sinks] registers on port paths"
report_clock built
report_regions built

# Match each region's latency at its root. The delay that brings a region's mean
# onto the target behind the partition pins with equal and opposite offsets at
# SS and FF, counting a delay buffer at FF as 0.55 of its delay at SS. The
# target is the partitions' sinks' mean (their latency behind the pin) unless
# TOP_REGION_TARGET and TOP_REGION_TARGET_FAST give another, such as the
# middle of the partitions' sink range, which keeps the flat skew at the
# partitions' own spread while the top's regions stay inside that range.
set ::region_target_slow [expr {[info exists ::env(TOP_REGION_TARGET)] && $::env(TOP_REGION_TARGET) != "" ? $::env(TOP_REGION_TARGET) : $::partition_latency}]
set ::region_target_fast [expr {[info exists ::env(TOP_REGION_TARGET_FAST)] && $::env(TOP_REGION_TARGET_FAST) != "" ? $::env(TOP_REGION_TARGET_FAST) : $::partition_latency_fast}]
puts [format "post_cts: region target %.1f ps at SS and %.1f ps at FF behind the partition pins" $::region_target_slow $::region_target_fast]
proc region_needs {} {
  set needs {}
  lassign [arrival_figures $::partition_pins slow] pin_slow
  lassign [arrival_figures $::partition_pins fast] pin_fast
  foreach root [lsort [array names ::leaf_sinks]] {
    lassign [arrival_figures $::leaf_sinks($root) slow] mean_slow
    lassign [arrival_figures $::leaf_sinks($root) fast] mean_fast
    set offset_slow [expr {$mean_slow - $pin_slow - $::region_target_slow}]
    set offset_fast [expr {$mean_fast - $pin_fast - $::region_target_fast}]
    dict set needs $root [expr {-($offset_slow + $offset_fast) / 1.55}]
  }
  return $needs
}
set needs [region_needs]
set least [tcl::mathfunc::min {*}[dict values $needs]]
if {$least < -6.0} {
  # Delay the partitions where a region comes later than the target
  puts [format "post_cts: latest region %.1f ps after the target, so delay the partition trunk" [expr {-$least}]]
  delay_branch clk_partition_split [expr {-$least}]
  estimate_parasitics -placement
  set needs [region_needs]
  set least [tcl::mathfunc::min {*}[dict values $needs]]
}
if {$least > 6.0} {
  # Delay every region by a chain at the clock pin that they share
  delay_branch clk_top_root $least
  estimate_parasitics -placement
  set needs [region_needs]
}
dict for {root need} $needs {
  if {$need > 6.0} {
    delay_root $root $need
  }
}
estimate_parasitics -placement
set needs [region_needs]
dict for {root need} $needs {
  puts [format "post_cts: region %-14s %+6.1f ps from the target (SS and FF weighed)" $root [expr {-$need}]]
}
global_connect
report_clock balanced
report_regions balanced

# ring_clk (design review C6): the partitions' ring_clk pins, which
# region_roots.tcl took off the net, hang on a trunk of their own like their
# core_clk pins: a root at the clock pin, a repeater, a split at the crossing
# of the channels and a tap between each column's two pins, a few rows below
# the core_clk trunk. The top's ring root (clk_ring_top) then gets the delay
# that brings the top's ring registers onto the partitions' ring flops, the
# pins' mean plus PARTITION_RING_LATENCY at SS and _FAST at FF, with equal and
# opposite offsets at the two corners as for the regions.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_stream* [$inst getName]]} {
    [$inst findITerm ring_clk] connect $ring_net
    lappend ring_pins "[$inst getName]/ring_clk"
  }
}
estimate_parasitics -placement
set ring_y [expr {$channel_middle - 10 * $row_height}]
set ring_column_pins(0) [lsearch -all -inline -regexp $ring_pins {u_stream[03]/}]
set ring_column_pins(1) [lsearch -all -inline -regexp $ring_pins {u_stream[12]/}]
trunk_buffer [$ring_net getName] $ring_pins [expr {$core_inset + 1.0}] $ring_y clk_ring_root clk_ring_trunk
trunk_buffer clk_ring_trunk $ring_pins [expr {$split_x / 2}] $ring_y clk_ring_repeat clk_ring_repeated
trunk_buffer clk_ring_repeated $ring_pins $split_x $ring_y clk_ring_split clk_ring_split_net
foreach column {0 1} {
  trunk_buffer clk_ring_split_net $ring_column_pins($column) [expr {$column_x($column) + 1.0}] $channel_middle clk_ring_tap$column clk_ring_column$column
}
foreach name {clk_ring_trunk clk_ring_repeated clk_ring_split_net clk_ring_column0 clk_ring_column1} {
  [$block findNet $name] setNonDefaultRule NULL
}
detailed_placement
estimate_parasitics -placement
collect_ring_sinks
report_ring built
set ring_need [expr {-([ring_offset slow] + [ring_offset fast]) / 1.55}]
if {$ring_need > 6.0} {
  delay_branch clk_ring_top $ring_need A Y ring_clk clk_ring_delay
} elseif {$ring_need < -6.0} {
  delay_branch clk_ring_split [expr {-$ring_need}] A Y ring_clk clk_ring_delay
}
detailed_placement
estimate_parasitics -placement
report_ring balanced
