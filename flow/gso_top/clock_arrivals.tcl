# Clock arrival procedures shared by the tree step (post_cts.tcl) and the
# levelling on global-route parasitics (grt_level.tcl). Needs /opt/signoff/sdc.tcl.

# Clock arrival of a pin at each corner in ps, midway between early and late as sign-off measures it
proc corner_arrivals {pin {clock core_clk}} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals $clock]} {
    return {}
  }
  return [dict map {corner time} [dict get $arrivals $clock] {expr {$time * 1e12}}]
}

# Mean, earliest and latest arrival over a list of pins at one corner
proc arrival_figures {pins {corner slow} {clock core_clk}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set latest -1e9
  set earliest 1e9
  set count 0
  foreach pin $pins {
    set arrivals [corner_arrivals $pin $clock]
    if {![dict exists $arrivals $corner]} {
      continue
    }
    set arrival [dict get $arrivals $corner]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr count
  }
  return [list [expr {$count ? $sum / $count : 0.0}] $earliest $latest]
}


# Top sinks: register and SRAM clock pins of core_clk, clock gates aside, into
# ::top_sinks (SRAM clock pins included), ::sram_sinks and ::port_sinks
proc collect_top_sinks {} {
  set block [ord::get_db_block]
  array unset ::sink_of
  set ::top_sinks {}
  set ::sram_sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match gso_stream* $master] || [string match fakeregfile* $master]} {
      continue
    }
    lappend ::top_sinks [get_full_name $pin]
    set ::sink_of([get_full_name [$pin instance]]) [get_full_name $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == "fakeregfile_64x64"} {
      foreach clock_pin {wclk rclk} {
        lappend ::sram_sinks "[$inst getName]/$clock_pin"
      }
    }
  }
  set ::top_sinks [concat $::top_sinks $::sram_sinks]

  # Registers on port paths, which sign-off holds to the mean arrival
  set port_registers [concat \
    [get_fanout -flat -from [get_ports {lane*_valid lane*_data* lane*_stream* lane*_cut lane*_eop lane*_empty order_valid order_lane* stream*_ready}] -endpoints_only -only_cells] \
    [get_fanin -flat -to [get_ports {lane*_ready order_ready stream*_valid stream*_data* stream*_keep* stream*_eop}] -startpoints_only -only_cells]]
  set ::port_sinks {}
  foreach cell $port_registers {
    set name [get_full_name $cell]
    if {[info exists ::sink_of($name)]} {
      lappend ::port_sinks $::sink_of($name)
    }
  }
  set ::port_sinks [lsort -unique $::port_sinks]
}

# Leaves of the tree: the driver of each top sink's clock net, into ::leaf_sinks.
# A driver that also drives further tree buffers or clock gates is a mixed
# driver (::mixed_leaves): a delay chain in front of it delays its whole
# subtree, so leaf_input gives it no input to chain. In run record top_route_3
# such a driver got six delay buffers for one flop, and the leaves behind it
# came up to 150 ps after the target.
proc collect_leaves {} {
  if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
    collect_regions
    return
  }
  array unset ::leaf_sinks
  array unset ::mixed_leaves
  sta::worst_slack_cmd max
  foreach pin $::top_sinks {
    set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [[$iterm getInst] getName]
        lappend ::leaf_sinks($leaf) $pin
        if {![info exists ::mixed_leaves($leaf)]} {
          set ::mixed_leaves($leaf) 0
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && [string match {BUF*} [[[$load getInst] getMaster] getName]] ||
                [$load isInputSignal] && [string match {ICG*} [[[$load getInst] getMaster] getName]]} {
              set ::mixed_leaves($leaf) 1
              break
            }
          }
        }
      }
    }
  }
}

proc leaf_input {leaf} {
  if {[info exists ::mixed_leaves($leaf)] && $::mixed_leaves($leaf)} {
    return ""
  }
  set master [[[[ord::get_db_block] findInst $leaf] getMaster] getName]
  if {[string match BUF* $master]} {
    return A
  } elseif {[string match ICG* $master]} {
    return CLK
  }
  return ""
}
proc leaf_means {} {
  set means {}
  foreach leaf [lsort [array names ::leaf_sinks]] {
    lassign [arrival_figures $::leaf_sinks($leaf)] mean
    dict set means $leaf $mean
  }
  return $means
}
proc chain_delay_buffers {leaf count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [leaf_input $leaf]
  set location [lmap c [[$block findInst $leaf] getLocation] {expr {double($c) / $dbu}}]
  if {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) == "regions"} {
    # Insert by odb, since gate names hold brackets
    if {![info exists ::chain_index]} {
      set ::chain_index 0
    }
    for {set i 0} {$i < $count} {incr i} {
      feed_buffer [[$block findInst $leaf] findITerm $input] {*}$location clk_delay_g$::chain_index clk_delay_g${::chain_index}_net $::delay_buffer
      incr ::chain_index
    }
    return
  }
  for {set i 0} {$i < $count} {incr i} {
    set net [get_full_name [get_nets -of_objects [get_pins $leaf/$input]]]
    insert_buffer -net $net -load_pins [list $leaf/$input] -buffer_cell $::delay_buffer -location $location \
      -buffer_name clk_delay -net_name clk_delay_net
  }
}

# Delay a branch by chaining buffers in front of its driver's input until the driver's output is later by the given amount
proc delay_branch {driver delay {input A} {output Y} {clock core_clk} {name clk_delay}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin $driver/$output
  sta::worst_slack_cmd max
  set start [dict get [corner_arrivals $pin $clock] slow]
  set location [lmap c [[$block findInst $driver] getLocation] {expr {double($c) / $dbu}}]
  set added 0
  while {[dict get [corner_arrivals $pin $clock] slow] - $start < $delay - 6.0 && $added < 24} {
    set net [get_full_name [get_nets -of_objects [get_pins $driver/$input]]]
    insert_buffer -net $net -load_pins [list $driver/$input] -buffer_cell $::delay_buffer -location $location \
      -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr added
  }
  puts [format "post_cts: %s delayed by %.1f ps with %d buffers" $driver [expr {[dict get [corner_arrivals $pin $clock] slow] - $start}] $added]
}

# Where the top sinks' mean is aimed, in ps behind the partition pins, at one
# corner (slow or fast). The partitions' sinks' mean (their latency behind the
# pin) unless TOP_REGION_TARGET and TOP_REGION_TARGET_FAST give another, such
# as the middle of the partitions' sink range (review G2). At stage grt,
# TOP_GRT_ROUTED_SHIFT and TOP_GRT_ROUTED_SHIFT_FAST are added: how much
# earlier, against the partitions' sinks, the top's sinks come once routed in
# detail and extracted than on the global route's estimate. Run record
# top_region_1 measured 35.7 ps at SS and 30.8 ps at FF: the regions 30 ps
# earlier and the partition pins 5 ps later.
proc balance_target {corner {stage routed}} {
  set suffix [expr {$corner == "slow" ? "" : "_FAST"}]
  set target [expr {$corner == "slow" ? $::partition_latency : $::partition_latency_fast}]
  if {[info exists ::env(TOP_REGION_TARGET$suffix)] && $::env(TOP_REGION_TARGET$suffix) != ""} {
    set target $::env(TOP_REGION_TARGET$suffix)
  }
  if {$stage == "grt" && [info exists ::env(TOP_GRT_ROUTED_SHIFT$suffix)] && $::env(TOP_GRT_ROUTED_SHIFT$suffix) != ""} {
    set target [expr {$target + $::env(TOP_GRT_ROUTED_SHIFT$suffix)}]
  }
  return $target
}

# Arrivals of the top sinks, port registers, SRAM clock pins and partition
# pins at both corners, with the partitions' latency behind their pins
proc report_clock {stage} {
  foreach corner {slow fast} {
    set latency [expr {$corner == "slow" ? $::partition_latency : $::partition_latency_fast}]
    lassign [arrival_figures $::top_sinks $corner] top_mean top_earliest top_latest
    lassign [arrival_figures $::port_sinks $corner] port_mean port_earliest port_latest
    lassign [arrival_figures $::sram_sinks $corner] sram_mean sram_earliest sram_latest
    lassign [arrival_figures $::partition_pins $corner] pin_mean pin_earliest pin_latest
    set pins {}
    foreach pin $::partition_pins {
      lappend pins [format %.1f [dict get [corner_arrivals $pin] $corner]]
    }
    puts [format "post_cts: %-8s %-4s top sinks %5d, mean %6.1f ps, %6.1f to %6.1f ps" $stage $corner [llength $::top_sinks] $top_mean $top_earliest $top_latest]
    puts [format "post_cts: %-8s %-4s port registers %5d, %+6.1f to %+6.1f ps about the mean" $stage $corner [llength $::port_sinks] \
      [expr {$port_earliest - $top_mean}] [expr {$port_latest - $top_mean}]]
    puts [format "post_cts: %-8s %-4s SRAM clock pins %d, %6.1f to %6.1f ps" $stage $corner [llength $::sram_sinks] $sram_earliest $sram_latest]
    puts [format "post_cts: %-8s %-4s partition pins %s ps (%s), sinks' mean %.1f ps (pins and %.0f ps inside), %+.1f ps against the top sinks" \
      $stage $corner [join $pins " "] [join $::partition_pins " "] [expr {$pin_mean + $latency}] $latency [expr {$pin_mean + $latency - $top_mean}]]
  }
}

# Regional tree (TOP_CLOCK_TREE = regions): the leaves that the levelling and
# the latency match work on are the region roots (clk_region_*), each with
# every top sink behind it, found by walking from the sink's clock pin up
# through the tree's buffers and clock gates. A sink that reaches no region
# root stops the step.
proc region_root_of {inst} {
  set block [ord::get_db_block]
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [$inst getName]
    if {[regexp {^clk_region_[A-Z]+$} $name]} {
      return $name
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      return ""
    }
    set net [[$inst findITerm $input] getNet]
    if {$net == "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    # A gate fed by the trunk is a root of its own
    if {$input == "CLK" && [regexp {^clk_(top|feed|delay)} [[$driver getInst] getName]]} {
      return $name
    }
    set inst [$driver getInst]
  }
  return ""
}

proc collect_regions {} {
  array unset ::leaf_sinks
  array unset ::mixed_leaves
  set block [ord::get_db_block]
  array unset root_of_driver
  foreach pin $::top_sinks {
    set inst [sta::sta_to_db_inst [[get_pins $pin] instance]]
    set net [[$inst findITerm [lindex [split $pin /] end]] getNet]
    set driver [[$net getFirstOutput] getInst]
    set key [$driver getName]
    if {![info exists root_of_driver($key)]} {
      set root_of_driver($key) [region_root_of $driver]
    }
    set root $root_of_driver($key)
    if {$root == ""} {
      utl::error FLW 50 "clock sink $pin reaches no region root"
    }
    lappend ::leaf_sinks($root) $pin
    set ::mixed_leaves($root) 0
  }
}

# Arrivals of each region's sinks at both corners
proc report_regions {stage} {
  foreach root [lsort [array names ::leaf_sinks]] {
    set line [format "post_cts: %-8s region %-14s %5d sinks" $stage $root [llength $::leaf_sinks($root)]]
    foreach corner {slow fast} {
      lassign [arrival_figures $::leaf_sinks($root) $corner] mean earliest latest
      append line [format "  %s mean %6.1f ps, %6.1f to %6.1f" [expr {$corner == "slow" ? "SS" : "FF"}] $mean $earliest $latest]
    }
    puts $line
  }
}

# Put a trunk buffer in front of one pin by odb, since gate names hold
# brackets that insert_buffer's pin lookup reads as patterns; returns its input
proc feed_buffer {iterm x y name output_name {master ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # A later session (an ECO round after the global-route levelling) counts
  # its names from 0 again: take the first free name, for the net too
  set base $name
  set base_output $output_name
  for {set n 1} {[$block findInst $name] != "NULL" || [$block findNet $output_name] != "NULL"} {incr n} {
    set name ${base}_$n
    set output_name ${base_output}_$n
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$master == "" ? "BUFx16f_ASAP7_75t_L" : $master}]] $name]
  if {$inst == "NULL"} {
    utl::error FLW 51 "feed_buffer: no instance $name of $master could be made"
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set input_net [$iterm getNet]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm Y] connect $output
  [$inst findITerm A] connect $input_net
  return [$inst findITerm A]
}

# ring_clk in region mode (design review C6): the top's ring registers hang
# behind one root, clk_ring_top, and the partitions' ring_clk pins on a trunk
# of their own (region_roots.tcl, region_trunk.tcl). The top's ring sinks are
# aimed at the partitions' ring flops: the pins' mean arrival plus the ring
# latency behind the pin (PARTITION_RING_LATENCY, _FAST).
proc collect_ring_sinks {} {
  set ::ring_sinks {}
  foreach pin [all_registers -clock ring_clk -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    lappend ::ring_sinks [get_full_name $pin]
  }
  set ::ring_partition_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_stream* [$inst getName]]} {
      lappend ::ring_partition_pins "[$inst getName]/ring_clk"
    }
  }
}
# The top's ring sinks' mean against the partitions' ring flops at one corner, in ps
proc ring_offset {corner} {
  set latency [expr {$corner == "slow" ? $::env(PARTITION_RING_LATENCY) : $::env(PARTITION_RING_LATENCY_FAST)}]
  lassign [arrival_figures $::ring_sinks $corner ring_clk] top_mean
  lassign [arrival_figures $::ring_partition_pins $corner ring_clk] pin_mean
  return [expr {$top_mean - $pin_mean - $latency}]
}
proc report_ring {stage} {
  if {![info exists ::ring_sinks] || ![llength $::ring_sinks]} {
    collect_ring_sinks
  }
  foreach corner {slow fast} {
    lassign [arrival_figures $::ring_sinks $corner ring_clk] mean earliest latest
    set pins [lmap pin $::ring_partition_pins {format %.1f [dict get [corner_arrivals $pin ring_clk] $corner]}]
    puts [format "post_cts: %-8s %-4s ring sinks %d, mean %6.1f ps, %6.1f to %6.1f ps; partition ring pins %s ps; top ring sinks %+.1f ps against the partitions' ring flops" \
      $stage $corner [llength $::ring_sinks] $mean $earliest $latest [join $pins " "] [ring_offset $corner]]
  }
}
