# Tree levelling on global-route parasitics
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Latency of a pin at SS in ps, midway between early and late
proc slow_arrival {iterm} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins [$iterm getName]] vertices] 0] rise 1]
  if {![dict exists $found core_clk slow]} {
    return ""
  }
  return [expr {1e12 * [dict get $found core_clk slow]}]
}

# Clock input of a tree cell, or "" for any other cell
proc tree_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}

proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  return [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
}

# Walk the core_clk tree from the port: ::children of each tree cell, the
# sinks below it in ::sinks_below, and each sink's SS latency in ::latency
proc walk_tree {} {
  array unset ::children
  array unset ::sinks_below
  array unset ::latency
  array unset ::parent
  sta::worst_slack_cmd max
  set ::roots {}
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  set ::roots [walk_net $net ""]
}

proc walk_net {net parent} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set input [tree_input $inst]
    if {$input != "" && [$input getNet] == $net} {
      set output [[tree_output $inst] getNet]
      if {$output == "NULL"} {
        continue
      }
      set ::parent($name) $parent
      set ::children($name) [walk_net $output $name]
      set ::sinks_below($name) {}
      foreach child $::children($name) {
        lappend ::sinks_below($name) {*}$::sinks_below($child)
      }
      foreach sink [direct_sinks $output] {
        lappend ::sinks_below($name) $sink
      }
      if {[llength $::sinks_below($name)]} {
        lappend found $name
      }
    }
  }
  return $found
}

proc direct_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    # Skip the tree builder's dummy loads, which are inverters
    if {![$iterm isInputSignal] || [tree_input [$iterm getInst]] != "" ||
        [string match *INV* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set value [slow_arrival $iterm]
    if {$value != ""} {
      set ::latency([$iterm getName]) $value
      lappend found [$iterm getName]
    }
  }
  return $found
}

proc sink_figures {} {
  set values [lsort -real [lmap sink [array names ::latency] {set ::latency($sink)}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $values 0] $mean [lindex $values end] $values]
}

# Put a delay buffer in front of one tree input by odb, since gate names hold brackets
proc feed_delay {inst} {
  set block [ord::get_db_block]
  set input [tree_input $inst]
  set net [$input getNet]
  set name "clk_level_$::level_count"
  incr ::level_count
  set buffer [odb::dbInst_create $block $::delay_master $name]
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
}

proc measure {label} {
  estimate_parasitics -global_routing
  walk_tree
  lassign [sink_figures] earliest mean latest
  puts [format "tree_level: %-10s %d sinks at SS on the global route, min %.1f, mean %.1f, max %.1f, spread %.1f ps" \
    $label [array size ::latency] $earliest $mean $latest [expr {$latest - $earliest}]]
}

proc latest_below {name} {
  return [tcl::mathfunc::max {*}[lmap sink $::sinks_below($name) {set ::latency($sink)}]]
}

proc earliest_below {name} {
  return [tcl::mathfunc::min {*}[lmap sink $::sinks_below($name) {set ::latency($sink)}]]
}

# Route globally as the route step does. The tree step has no routing layer
# variables, so the layers of config.mk and the platform's clock layers are
# given here.
set_routing_layers -signal M2-M6 -clock M4-M6
source [file join [file dirname $::env(POST_CTS_TCL)] global_route.tcl]
set ::level_count 0
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
measure built

# Move a late tree cell one level up, onto its parent buffer's input, which
# stays in the same gated branch
proc move_up {pattern target} {
  set block [ord::get_db_block]
  set moved 0
  foreach name [array names ::children] {
    set inst [$block findInst $name]
    if {![string match $pattern [[$inst getMaster] getName]] || [latest_below $name] < $target + 8.0} {
      continue
    }
    if {[string match BUF* $pattern] && [llength $::children($name)]} {
      continue
    }
    set parent [$block findInst $::parent($name)]
    if {$::parent($name) == "" || ![string match BUF* [[$parent getMaster] getName]]} {
      continue
    }
    set input [tree_input $inst]
    $input disconnect
    $input connect [[tree_input $parent] getNet]
    incr moved
  }
  return $moved
}

# Move the clock gates whose sinks come late, then the late leaf buffers,
# because the placement estimate misses the detours of their wires around
# the register files
foreach {pattern label} {ICG* gates BUF* leaves} {
  lassign [sink_figures] earliest mean latest values
  set target [lindex $values [expr {int(0.97 * [llength $values])}]]
  global_route -start_incremental
  set moved [move_up $pattern $target]
  detailed_placement
  global_route -end_incremental
  puts [format "tree_level: %d %s later than %.1f ps moved one level up" $moved $label [expr {$target + 8.0}]]
  measure $label
}

# Delay each branch whose sinks all come early, as high in the tree as
# possible, so that few buffers carry the delay
proc delay_branches {names target added} {
  set placed 0
  foreach name $names {
    set room [expr {$target - [latest_below $name] - $added}]
    set count 0
    if {$room > 14.0} {
      set count [expr {max(1, int(round(($room - 5.5) / 17.5)))}]
      for {set i 0} {$i < $count} {incr i} {
        feed_delay [[ord::get_db_block] findInst $name]
      }
      incr placed $count
    }
    if {[info exists ::children($name)]} {
      set shift [expr {$count ? 5.5 + 17.5 * $count : 0.0}]
      incr placed [delay_branches $::children($name) $target [expr {$added + $shift}]]
    }
  }
  return $placed
}

lassign [sink_figures] earliest mean latest values
set target [lindex $values [expr {int(0.99 * [llength $values])}]]
global_route -start_incremental
set placed [delay_branches $::roots $target 0.0]
detailed_placement
global_route -end_incremental
puts [format "tree_level: %d delay buffers toward %.1f ps" $placed $target]
measure delayed

# Top up the branches still early
global_route -start_incremental
set placed [delay_branches $::roots $target 0.0]
detailed_placement
global_route -end_incremental
puts "tree_level: $placed delay buffers more"
measure levelled
