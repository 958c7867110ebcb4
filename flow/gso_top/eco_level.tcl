# Level the routed top's tree on extracted parasitics, inside the ECO round
#
# Sourced by flow/scripts/eco.tcl (ECO_LEVEL_TCL) after the parasitics and the
# constraints are read and before any other edit. The routed top of run record
# top_route_4 had its leaves' mean arrivals spread from 401 to 529 ps at SS
# (268 to 382 ps at FF), against 501 to 543 ps at global route: the slew
# repair there resized and buffered tree nets, and the detailed route changed
# the wires. Port registers came up to 63.6 ps from the mean (limit 47.15 ps),
# and most hold misses at FF were between leaves far apart. As grt_level.tcl
# does on global-route parasitics, leaves that come early get delay buffers in
# front of their input and leaves that come late lose delay buffers that the
# tree put there, all chosen from one measurement before any edit. Then the
# top's tree and the partitions' trunk are shifted against each other so that
# the offsets between the top's sinks and the partitions' sinks at SS and FF
# are equal and opposite.

source /opt/signoff/sdc.tcl
source $::env(FLOW_TOP_DIR)/clock_arrivals.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::delay_buffer BUFx2_ASAP7_75t_L
set ::partition_latency $::env(PARTITION_CLOCK_LATENCY)
set ::partition_latency_fast $::env(PARTITION_CLOCK_LATENCY_FAST)
set ::partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_stream* [$inst getName]]} {
    lappend ::partition_pins "[$inst getName]/core_clk"
  }
}
collect_top_sinks
collect_leaves
report_clock routed
if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
  report_regions routed
  if {[[ord::get_db_block] findInst clk_ring_top] != "NULL"} {
    report_ring routed
    set ::ring_offsets [list [ring_offset slow] [ring_offset fast]]
  }
}

# A delay buffer in front of a driver, whose output net drives only that driver
proc eco_chain_buffer_of {inst_name input} {
  set block [ord::get_db_block]
  set net [[[$block findInst $inst_name] findITerm $input] getNet]
  if {[llength [$net getITerms]] != 2} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *clk*delay* [$inst getName]] &&
        [[$inst getMaster] getName] == $::delay_buffer} {
      return $inst
    }
  }
  return ""
}
proc eco_remove_chain_buffer {inst} {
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

# Tree nets that run further than ECO_LONG_CLOCK_NET um from their driver to
# a load get a repeater halfway. In run record top_eco_1 the tree's level-5
# buffers at the die's middle drove 138 to 144 um to repeaters in the west
# strip (wire14377, wire14366), 328 to 399 ps of slew there, and the leaves
# behind them, port registers among them, came 40 to 45 ps after the mean at
# SS and 65 ps at FF, where the wire's share of the delay is larger. The
# repeater's effect on each leaf behind it is predicted from the measurement
# before the edit: half of the wire's delay stays, the repeater adds its own,
# and the far buffer, no longer driven by a slow ramp, takes a nominal delay.
# The clock input of a tree cell: CLK of a clock gate, A of a buffer or inverter
proc tree_input {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}
set long_clock [expr {[info exists ::env(ECO_LONG_CLOCK_NET)] && $::env(ECO_LONG_CLOCK_NET) ne "" ? $::env(ECO_LONG_CLOCK_NET) : 0}]
# Only nets whose far pins see more than ECO_LONG_CLOCK_SLEW ps of slew at SS;
# the trunks to the partitions and to the top's tree run as long on the upper
# layers with 74 ps or less and are left alone
set long_clock_slew [expr {[info exists ::env(ECO_LONG_CLOCK_SLEW)] && $::env(ECO_LONG_CLOCK_SLEW) ne "" ? $::env(ECO_LONG_CLOCK_SLEW) : 150}]
set repeater_cell BUFx16f_ASAP7_75t_L
array set nominal {slow 25.0 fast 14.0}
array set far_nominal {slow 30.0 fast 18.0}
set long_plans {}
array unset ::shift_of
if {$long_clock > 0} {
  set seen [dict create]
  foreach leaf [array names ::leaf_sinks] {
    set inst [$block findInst $leaf]
    for {set depth 0} {$depth < 30} {incr depth} {
      set input [tree_input $inst]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "" || [dict exists $seen [$net getName]]} {
        break
      }
      dict set seen [$net getName] 1
      lassign [$driver getAvgXY] found dx dy
      set far {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $long_clock &&
              [get_property [get_pins $pin] slew_max] > $long_clock_slew} {
            lappend far $iterm
          }
        }
      }
      if {[llength $far]} {
        lappend long_plans [list $net $driver $far]
      }
      set inst [$driver getInst]
    }
  }
  foreach plan $long_plans {
    lassign $plan net driver far
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    foreach iterm $far {
      set far_inst [$iterm getInst]
      set far_name [$far_inst getName]
      set in_pin "$far_name/[[$iterm getMTerm] getName]"
      set out_pin ""
      foreach other [$far_inst getITerms] {
        if {[$other isOutputSignal]} {
          set out_pin "$far_name/[[$other getMTerm] getName]"
        }
      }
      foreach corner {slow fast} {
        set wire [expr {[dict get [corner_arrivals $in_pin] $corner] - [dict get [corner_arrivals $driver_pin] $corner]}]
        set cell [expr {$out_pin eq "" ? $far_nominal($corner) : [dict get [corner_arrivals $out_pin] $corner] - [dict get [corner_arrivals $in_pin] $corner]}]
        set ::shift_of($far_name,$corner) [expr {-0.5 * $wire + $nominal($corner) + $far_nominal($corner) - $cell}]
      }
      puts [format "eco_level: tree net %s from %s to %s: predicted %+.1f ps at SS, %+.1f ps at FF behind it" \
        [$net getName] $driver_pin $in_pin $::shift_of($far_name,slow) $::shift_of($far_name,fast)]
    }
  }
}
# With ECO_LONG_CLOCK_WINDOW (ps), a tree net keeps its repeater only where
# every leaf behind it is predicted to end within that window of the port
# registers' mean at SS and at FF, and the worst of them comes closer to it.
# In run record top_eco_2 all 19 long tree nets were repeated and the leaves
# were levelled again on the predictions; the port registers then spread from
# -58.5 to +54.5 ps about their mean at SS. On the routed top of run record
# top_eco_1 the late port registers (u_lane0 and u_lane1 beat_data, up to
# +44.8 ps at SS and +64.8 ps at FF) all sit behind clknet_5_18 to wire14377,
# 143.6 um from the die's middle to the west strip.
set long_window [expr {[info exists ::env(ECO_LONG_CLOCK_WINDOW)] && $::env(ECO_LONG_CLOCK_WINDOW) ne "" ? $::env(ECO_LONG_CLOCK_WINDOW) : ""}]
if {$long_window ne "" && [llength $long_plans]} {
  # Each leaf's tree cells up to the root
  array unset ::ancestors
  foreach leaf [array names ::leaf_sinks] {
    set chain {}
    set inst [$block findInst $leaf]
    for {set depth 0} {$depth < 30 && $inst ne "NULL"} {incr depth} {
      lappend chain [$inst getName]
      set next "NULL"
      set input [tree_input $inst]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach other [[$input getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set next [$other getInst]
          }
        }
      }
      set inst $next
    }
    set ::ancestors($leaf) $chain
  }
  foreach corner {slow fast} {
    lassign [arrival_figures $::port_sinks $corner] port_mean($corner)
    foreach leaf [array names ::leaf_sinks] {
      lassign [arrival_figures $::leaf_sinks($leaf) $corner] leaf_mean($leaf,$corner)
    }
  }
  set kept {}
  foreach plan $long_plans {
    lassign $plan net driver far
    set far_names [lmap iterm $far {[$iterm getInst] getName}]
    set before 0.0
    set after 0.0
    set behind 0
    foreach leaf [array names ::leaf_sinks] {
      set shift [dict create slow 0.0 fast 0.0]
      set hit 0
      foreach name $::ancestors($leaf) {
        if {$name in $far_names} {
          set hit 1
          foreach corner {slow fast} {
            dict set shift $corner [expr {[dict get $shift $corner] + $::shift_of($name,$corner)}]
          }
        }
      }
      if {!$hit} {
        continue
      }
      incr behind
      foreach corner {slow fast} {
        set deviation [expr {$leaf_mean($leaf,$corner) - $port_mean($corner)}]
        set before [expr {max($before, abs($deviation))}]
        set after [expr {max($after, abs($deviation + [dict get $shift $corner]))}]
      }
    }
    set keep [expr {$behind > 0 && $after <= $long_window && $after < $before}]
    puts [format "eco_level: tree net %s, %d leaves behind, worst %.1f ps from the port registers' mean before, %.1f ps predicted after: %s" \
      [$net getName] $behind $before $after [expr {$keep ? "repeated" : "left alone"}]]
    if {$keep} {
      lappend kept $plan
    } else {
      foreach name $far_names {
        array unset ::shift_of "$name,*"
      }
    }
  }
  set long_plans $kept
}

# The predicted shift of a leaf: the sum over the repeated tree nets above it
proc predicted_shift {leaf corner} {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set total 0.0
  for {set depth 0} {$depth < 30 && $inst ne "NULL"} {incr depth} {
    if {[info exists ::shift_of([$inst getName],$corner)]} {
      set total [expr {$total + $::shift_of([$inst getName],$corner)}]
    }
    set next "NULL"
    set input [tree_input $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set next [$other getInst]
        }
      }
    }
    set inst $next
  }
  return $total
}

# ECO_LEVEL_LEAVES = 0 leaves the leaves and the trunk as they are: only the
# repeaters above are placed (run record top_eco_3)
set level_leaves [expr {[info exists ::env(ECO_LEVEL_LEAVES)] && $::env(ECO_LEVEL_LEAVES) ne "" ? $::env(ECO_LEVEL_LEAVES) : 1}]
# One measurement, then the plan: a BUFx2 in front of a leaf adds about 23 ps
# at SS and each further one about 17.5 (grt_level.tcl)
set means [leaf_means]
set fast_sum 0.0
dict for {leaf mean} $means {
  set shift [predicted_shift $leaf slow]
  if {$shift != 0.0} {
    dict set means $leaf [expr {$mean + $shift}]
  }
  lassign [arrival_figures $::leaf_sinks($leaf) fast] fast_mean
  set fast_sum [expr {$fast_sum + ($fast_mean + [predicted_shift $leaf fast]) * [llength $::leaf_sinks($leaf)]}]
}
set values [lsort -real [dict values $means]]
set target [lindex $values [expr {[llength $values] / 2}]]
puts [format "eco_level: leaves' means %.1f to %.1f ps at SS, median %.1f ps is the target" \
  [lindex $values 0] [lindex $values end] $target]
set raise [dict create]
set lower [dict create]
set sum 0.0
set count 0
dict for {leaf mean} $means {
  set sinks [llength $::leaf_sinks($leaf)]
  set planned $mean
  if {$level_leaves && [leaf_input $leaf] != "" && $mean < $target - 8.0} {
    set buffers [expr {max(1, int(ceil(($target - $mean - 11.5) / 17.5)))}]
    dict set raise $leaf $buffers
    set planned [expr {$mean + 23.0 + 17.5 * ($buffers - 1)}]
  } elseif {$level_leaves && [leaf_input $leaf] != "" && $mean > $target + 12.0} {
    set buffers [expr {int(floor(($mean - $target - 3.0) / 17.5))}]
    if {$buffers > 0} {
      dict set lower $leaf $buffers
      set planned [expr {$mean - 17.5 * $buffers}]
    }
  }
  set sum [expr {$sum + $planned * $sinks}]
  set fast_sum [expr {$fast_sum + 0.55 * ($planned - $mean) * $sinks}]
  incr count $sinks
}
set planned_top_slow [expr {$sum / $count}]
set planned_top_fast [expr {$fast_sum / $count}]
lassign [arrival_figures $::top_sinks slow] top_slow
lassign [arrival_figures $::partition_pins slow] pin_slow
lassign [arrival_figures $::top_sinks fast] top_fast
lassign [arrival_figures $::partition_pins fast] pin_fast

# The repeaters on the long tree nets
foreach plan $long_plans {
  lassign $plan net driver far
  set x 0.0
  set y 0.0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found fx fy
    set x [expr {$x + $fx}]
    set y [expr {$y + $fy}]
  }
  lassign [$driver getAvgXY] found dx dy
  set location [list [expr {($dx + $x / [llength $far]) / 2.0 / $dbu}] [expr {($dy + $y / [llength $far]) / 2.0 / $dbu}]]
  insert_buffer -net [$net getName] -load_pins [lmap iterm $far {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] \
    -buffer_cell $repeater_cell -location $location -buffer_name eco_clkrep -net_name eco_clkrep_net
}
puts "eco_level: [llength $long_plans] tree nets given a repeater"

# Raise first, then take delay buffers out of late leaves, since the removal
# edits the database behind the timer's back
set raised 0
set added 0
dict for {leaf buffers} $raise {
  chain_delay_buffers $leaf $buffers
  incr raised
  incr added $buffers
}
set lowered 0
set removed 0
set short 0
dict for {leaf buffers} $lower {
  set taken 0
  while {$taken < $buffers} {
    set buffer [eco_chain_buffer_of $leaf [leaf_input $leaf]]
    if {$buffer == ""} {
      break
    }
    eco_remove_chain_buffer $buffer
    incr taken
  }
  if {$taken} {
    incr lowered
    incr removed $taken
  }
  if {$taken < $buffers} {
    incr short
    puts [format "eco_level: leaf %s at %.1f ps has %d of %d delay buffers to remove" $leaf [dict get $means $leaf] $taken $buffers]
  }
}
puts [format "eco_level: %d leaves raised with %d delay buffers, %d lowered by %d, %d late leaves short of delay buffers to remove" \
  $raised $added $lowered $removed $short]

# Shift the top's tree against the partitions' trunk from the same
# measurement: the delay that leaves equal and opposite offsets at SS and FF,
# counting a delay buffer at FF as 0.55 of its delay at SS, and about 19 ps at
# SS for a BUFx2 before a trunk driver; the figures are those measured before
# the edits above
set offset_slow [expr {$planned_top_slow - $pin_slow - [balance_target slow]}]
set offset_fast [expr {$planned_top_fast - $pin_fast - [balance_target fast]}]
puts [format "eco_level: top sinks aimed %.1f ps at SS and %.1f ps at FF behind the partition pins" [balance_target slow] [balance_target fast]]
set delay [expr {-($offset_slow + $offset_fast) / 1.55}]
set steps [expr {$level_leaves ? int(round(abs($delay) / 19.0)) : 0}]
puts [format "eco_level: top sinks' mean %.1f ps at SS before, %.1f ps planned; against the partitions' sinks %+.1f ps at SS and %+.1f ps at FF planned, %+.1f ps of shift wanted" \
  $top_slow $planned_top_slow $offset_slow $offset_fast $delay]
set shifted 0
if {$steps > 0 && $delay < 0} {
  # The top comes late: take delay buffers from in front of its root first
  while {$shifted < $steps} {
    set buffer [eco_chain_buffer_of clk_top_root A]
    if {$buffer == ""} {
      break
    }
    eco_remove_chain_buffer $buffer
    incr shifted
  }
  puts "eco_level: $shifted delay buffers taken from in front of clk_top_root"
}
set driver [expr {$delay > 0 ? "clk_top_root" : "clk_partition_split"}]
if {$shifted < $steps} {
  set location [lmap c [[$block findInst $driver] getLocation] {expr {double($c) / $dbu}}]
  for {set i $shifted} {$i < $steps} {incr i} {
    if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
      # By odb, as grt_level.tcl does, since the regions' odb edits leave
      # insert_buffer on EST-0104
      feed_buffer [[$block findInst $driver] findITerm A] {*}$location clk_trunk_eco_delay_$i clk_trunk_eco_delay_${i}_net $::delay_buffer
      continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $driver/A]]]
    insert_buffer -net $net -load_pins [list $driver/A] -buffer_cell $::delay_buffer -location $location \
      -buffer_name clk_trunk_delay -net_name clk_trunk_delay_net
  }
  puts "eco_level: [expr {$steps - $shifted}] delay buffers in front of $driver"
}

# ring_clk: shift the top's ring registers (behind clk_ring_top) against the
# partitions' ring flops from the same measurement, to equal and opposite
# offsets at SS and FF, by the delay buffers in front of clk_ring_top. On the
# routed top of run record top_mend_1 they stood +78.2 ps at SS and +16.9 ps at
# FF after the partitions' ring flops, since the tree step had levelled them on
# global-route estimates (+47.3 and -10.0 ps). Flat timing then took the ring
# ports' budgets from a mean arrival that the partitions' 864 ring flops set,
# the top's own sign-off from the top's 195 ring registers alone, and the two
# disagreed on hold at the ring input registers by the offset (-29.1 ps flat at
# SS against a pass).
# ECO_RING_LEVEL = 0 leaves ring_clk as it is, as the first three rounds of run
# record top_mend_1 ran
set level_ring [expr {[info exists ::env(ECO_RING_LEVEL)] && $::env(ECO_RING_LEVEL) ne "" ? $::env(ECO_RING_LEVEL) : 1}]
if {[info exists ::ring_offsets] && $level_leaves && $level_ring} {
  lassign $::ring_offsets ring_slow ring_fast
  set ring_delay [expr {-($ring_slow + $ring_fast) / 1.55}]
  set ring_steps [expr {int(round(abs($ring_delay) / 19.0))}]
  puts [format "eco_level: top ring registers %+.1f ps at SS and %+.1f ps at FF against the partitions' ring flops, %+.1f ps of shift wanted, %d delay buffers" \
    $ring_slow $ring_fast $ring_delay $ring_steps]
  set ring_shifted 0
  if {$ring_delay < 0} {
    while {$ring_shifted < $ring_steps} {
      set buffer [eco_chain_buffer_of clk_ring_top A]
      if {$buffer == ""} {
        break
      }
      eco_remove_chain_buffer $buffer
      incr ring_shifted
    }
    puts "eco_level: $ring_shifted delay buffers taken from in front of clk_ring_top"
  } else {
    set location [lmap c [[$block findInst clk_ring_top] getLocation] {expr {double($c) / $dbu}}]
    for {} {$ring_shifted < $ring_steps} {incr ring_shifted} {
      feed_buffer [[$block findInst clk_ring_top] findITerm A] {*}$location clk_ring_eco_delay_$ring_shifted clk_ring_eco_delay_${ring_shifted}_net $::delay_buffer
    }
    puts "eco_level: $ring_shifted delay buffers in front of clk_ring_top"
  }
}
