# Clock arrival procedures shared by the tree step (post_cts.tcl) and the
# levelling on global-route parasitics (grt_level.tcl). Needs /opt/signoff/sdc.tcl.

# Clock arrival of a pin at each corner in ps, midway between early and late as sign-off measures it
proc corner_arrivals {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $arrivals core_clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $arrivals core_clk] {expr {$time * 1e12}}]
}

# Mean, earliest and latest arrival over a list of pins at one corner
proc arrival_figures {pins {corner slow}} {
  sta::worst_slack_cmd max
  set sum 0.0
  set latest -1e9
  set earliest 1e9
  set count 0
  foreach pin $pins {
    set arrivals [corner_arrivals $pin]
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
  for {set i 0} {$i < $count} {incr i} {
    set net [get_full_name [get_nets -of_objects [get_pins $leaf/$input]]]
    insert_buffer -net $net -load_pins [list $leaf/$input] -buffer_cell $::delay_buffer -location $location \
      -buffer_name clk_delay -net_name clk_delay_net
  }
}

# Delay a branch by chaining buffers in front of its driver's input until the driver's output is later by the given amount
proc delay_branch {driver delay {input A} {output Y}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin $driver/$output
  sta::worst_slack_cmd max
  set start [dict get [corner_arrivals $pin] slow]
  set location [lmap c [[$block findInst $driver] getLocation] {expr {double($c) / $dbu}}]
  set added 0
  while {[dict get [corner_arrivals $pin] slow] - $start < $delay - 6.0 && $added < 24} {
    set net [get_full_name [get_nets -of_objects [get_pins $driver/$input]]]
    insert_buffer -net $net -load_pins [list $driver/$input] -buffer_cell $::delay_buffer -location $location \
      -buffer_name clk_delay -net_name clk_delay_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    incr added
  }
  puts [format "post_cts: %s delayed by %.1f ps with %d buffers" $driver [expr {[dict get [corner_arrivals $pin] slow] - $start}] $added]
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
