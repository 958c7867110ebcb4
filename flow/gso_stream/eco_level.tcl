# Tree levelling on the routed partition

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set window [expr {[info exists ::env(ECO_LEVEL_WINDOW)] && $::env(ECO_LEVEL_WINDOW) ne "" ? $::env(ECO_LEVEL_WINDOW) : 40.0}]

# Latency of a pin at SS and FF in ps, midway between early and late
proc level_arrival {name} {
  set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  if {![dict exists $found core_clk slow] || ![dict exists $found core_clk fast]} {
    return {}
  }
  return [list [expr {1e12 * [dict get $found core_clk slow]}] [expr {1e12 * [dict get $found core_clk fast]}]]
}

# Clock input and output of a tree cell, or "" for any other cell
proc level_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    return [$inst findITerm A]
  } elseif {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return ""
}
proc level_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# Walk the core_clk tree from the port. Each tree cell gets its parent,
# depth, children and input arrival; each flop and register-file clock pin
# its arrival at both corners. The tree builder's dummy loads are inverters
# and count as no sinks.
proc level_walk {net parent depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set input [level_input $inst]
    if {$input ne "" && [$input getNet] eq $net} {
      set output [[level_output $inst] getNet]
      if {$output eq "NULL"} {
        continue
      }
      set ::tree_parent($name) $parent
      set ::tree_depth($name) $depth
      set ::tree_input_arrival($name) [level_arrival [$iterm getName]]
      set ::tree_output_arrival($name) [level_arrival [[level_output $inst] getName]]
      set ::tree_sinks($name) {}
      set ::tree_children($name) [level_walk $output $name [expr {$depth + 1}]]
      foreach child $::tree_children($name) {
        lappend ::tree_sinks($name) {*}$::tree_sinks($child)
      }
      lappend found $name
      continue
    }
    if {[[$iterm getMTerm] getName] ni {CLK wclk rclk}} {
      continue
    }
    set figures [level_arrival [$iterm getName]]
    if {![llength $figures]} {
      continue
    }
    lassign $figures ::slow([$iterm getName]) ::fast([$iterm getName])
    lappend ::tree_sinks($parent) [$iterm getName]
  }
  return $found
}

# Minimum, mean and maximum of a set of sinks
proc level_figures {pins values} {
  upvar $values value
  set list [lmap pin $pins {set value($pin)}]
  set sorted [lsort -real $list]
  return [list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [lindex $sorted end]]
}

proc level_report {label pins} {
  foreach corner {slow fast} name {SS FF} {
    lassign [level_figures $pins ::$corner] low mean high
    puts [format "eco_level: %-9s %s %d sinks, min %.1f, mean %.1f, max %.1f, spread %.1f ps" $label $name [llength $pins] $low $mean $high [expr {$high - $low}]]
  }
}

# Measure once, on the extraction that eco.tcl has read. Every decision
# below comes from this measurement, because after the first edit the timer
# falls back to wire-load models for the nets that the edit touches.
sta::worst_slack_cmd max
array unset ::tree_sinks
set ::tree_sinks() {}
set roots [level_walk [[$block findBTerm core_clk] getNet] "" 0]
set sinks {}
foreach root $roots {
  lappend sinks {*}$::tree_sinks($root)
}
level_report before $sinks
set macro_pins [lsearch -all -inline -regexp $sinks {/(wclk|rclk)$}]
level_report "reg files" $macro_pins

# Delay of a chain of BUFx2 in front of a tree cell (routed, run record
# stream_tree_2), and its share at FF
proc chain_delay {count} {
  return [expr {$count ? 23.0 + 18.0 * ($count - 1) : 0.0}]
}
set fast_share 0.55

# A tree-step or tree-builder delay buffer: a BUFx2 clk_level_* of the
# levelled tree, or a delaybuf_* of the tree builder
proc delay_buffer {name} {
  return [expr {[regexp {(^|/)(clk_level_[0-9_a-z]+|delaybuf_[0-9]+_core_clk)$} $name] &&
    [string match BUF* [[[[ord::get_db_block] findInst $name] getMaster] getName]]}]
}

# A branch moves up only onto a net driven by a tree buffer within
# ECO_LEVEL_MOVE_SPAN um of it, and by default never. Moved freely in run
# record stream_tree_3, lane 0's slot buffers landed on the nets of their
# ICGx1 gates, 25 um long, and their trees came 54 to 67 ps later instead of
# 30 ps earlier.
set move_span [expr {[info exists ::env(ECO_LEVEL_MOVE_SPAN)] && $::env(ECO_LEVEL_MOVE_SPAN) ne "" ? $::env(ECO_LEVEL_MOVE_SPAN) : 0.0}]
proc level_move_allowed {name driver} {
  set block [ord::get_db_block]
  if {$driver eq "" || ![string match BUF* [[[$block findInst $driver] getMaster] getName]]} {
    return 0
  }
  lassign [[$block findInst $name] getLocation] x y
  lassign [[$block findInst $driver] getLocation] driver_x driver_y
  return [expr {$::move_span > 0 && (abs($x - $driver_x) + abs($y - $driver_y)) / double([$block getDbUnitsPerMicron]) <= $::move_span}]
}

# Plan one window [high - window, high]: late branches first, top down, lose
# a delay buffer or move onto their parent buffer's input, which saves that
# buffer's delay but not the wire between them; then early
# branches, top down, take a chain of delay buffers at their input. A branch
# is lowered only where none of its sinks would fall more than 10 ps under
# the window, and raised only where none would pass its top, so a branch
# that was moved up may take a delay buffer back. No branch moves up past a
# parent that was moved or taken out, and the nets at the root (depth 0 and
# 1) are never edited.
proc level_plan {high window} {
  set low [expr {$high - $window}]
  array set value [array get ::slow]
  set edits {}
  set edited [dict create]
  set removed [dict create]
  set stack [lreverse $::level_roots]
  while {[llength $stack]} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend stack {*}[lreverse $::tree_children($name)]
    if {![llength $::tree_sinks($name)]} {
      continue
    }
    lassign [level_figures $::tree_sinks($name) value] first - last
    if {$last > $high} {
      set parent $::tree_parent($name)
      set saving 0.0
      if {[delay_buffer $name]} {
        set kind remove
        set saving [expr {[lindex $::tree_output_arrival($name) 0] - [lindex $::tree_input_arrival($name) 0] - 2.0}]
      } elseif {$::tree_depth($name) >= 2 && $parent ne "" && ![dict exists $edited $parent] &&
                [string match BUF* [[[[ord::get_db_block] findInst $parent] getMaster] getName]] &&
                [level_move_allowed $name $::tree_parent($parent)]} {
        set kind up
        set saving [expr {[lindex $::tree_output_arrival($parent) 0] - [lindex $::tree_input_arrival($parent) 0] - 2.0}]
      }
      if {$saving > 5.0 && $first - $saving >= $low - 10.0} {
        foreach pin $::tree_sinks($name) {
          set value($pin) [expr {$value($pin) - $saving}]
        }
        lappend edits [list $kind $name $saving]
        dict set edited $name 1
        if {$kind eq "remove"} {
          dict set removed $name 1
        }
      }
    }
  }
  set stack [lreverse $::level_roots]
  while {[llength $stack]} {
    set name [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![llength $::tree_sinks($name)]} {
      continue
    }
    lassign [level_figures $::tree_sinks($name) value] first - last
    if {$::tree_depth($name) >= 2 && ![dict exists $removed $name] && $first < $low - 1.0} {
      set count 1
      while {$first + [chain_delay $count] < $low - 1.0 && $count < 6} {
        incr count
      }
      while {$count > 0 && $last + [chain_delay $count] > $high} {
        incr count -1
      }
      if {$count > 0} {
        foreach pin $::tree_sinks($name) {
          set value($pin) [expr {$value($pin) + [chain_delay $count]}]
        }
        lappend edits [list raise $name $count]
      }
    }
    lappend stack {*}[lreverse $::tree_children($name)]
  }
  return [list $edits [array get value]]
}

# Pick the window's top: among the tops whose predicted spread stays within
# 2 ps of the window, the one that moves the mean least
set ::level_roots $roots
lassign [level_figures $sinks ::slow] earliest mean_before latest
set best {}
for {set high [expr {round($earliest + $window)}]} {$high <= $latest} {incr high} {
  lassign [level_plan $high $window] edits planned
  array unset predicted
  array set predicted $planned
  lassign [level_figures $sinks predicted] low mean top
  set score [expr {($top - $low > $window + 2.0 ? 1000.0 + $top - $low : 0.0) + abs($mean - $mean_before) + 0.1 * [llength $edits]}]
  if {![llength $best] || $score < [lindex $best 0]} {
    set best [list $score $high $edits]
  }
}
lassign $best - high edits
puts [format "eco_level: window %.0f to %.0f ps at SS, %d edits" [expr {$high - $window}] $high [llength $edits]]

# Predict both corners from the plan
array set after_slow [array get ::slow]
array set after_fast [array get ::fast]
foreach edit $edits {
  lassign $edit kind name amount
  if {$kind eq "raise"} {
    set slow_shift [chain_delay $amount]
    set fast_shift [expr {$fast_share * $slow_shift}]
  } elseif {$kind eq "remove"} {
    set slow_shift [expr {-$amount}]
    set fast_shift [expr {-([lindex $::tree_output_arrival($name) 1] - [lindex $::tree_input_arrival($name) 1] - 1.0)}]
  } else {
    set slow_shift [expr {-$amount}]
    set fast_shift [expr {-([lindex $::tree_output_arrival($::tree_parent($name)) 1] - [lindex $::tree_input_arrival($::tree_parent($name)) 1] - 1.0)}]
  }
  foreach pin $::tree_sinks($name) {
    set after_slow($pin) [expr {$after_slow($pin) + $slow_shift}]
    set after_fast($pin) [expr {$after_fast($pin) + $fast_shift}]
  }
}

# Put a chain of delay buffers in front of a tree cell's clock input, by odb
# since the names hold brackets
set level_index 0
proc feed_delay {name count} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [level_input $inst]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    while {[$block findInst clk_level_eco_$::level_index] ne "NULL" || [$block findNet clk_level_eco_${::level_index}_net] ne "NULL"} {
      incr ::level_index
    }
    set buffer [odb::dbInst_create $block $::delay_master clk_level_eco_$::level_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block clk_level_eco_${::level_index}_net]
    $output setSigType CLOCK
    set net [$input getNet]
    $input disconnect
    $input connect $output
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    set input [$buffer findITerm A]
  }
}

# Make the edits: removals and moves first, chains after
set removed 0
set moved 0
set chains 0
set added 0
foreach edit $edits {
  lassign $edit kind name amount
  set inst [$block findInst $name]
  if {$kind eq "remove"} {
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
    incr removed
    puts [format "eco_level: delay buffer %s taken out, %d sinks %.1f ps earlier" $name [llength $::tree_sinks($name)] $amount]
  } elseif {$kind eq "up"} {
    # The parent is looked up now, since a removal above may have changed it
    set input [level_input $inst]
    set parent_driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent_driver [$iterm getInst]
      }
    }
    set target [[level_input $parent_driver] getNet]
    $input disconnect
    $input connect $target
    incr moved
    puts [format "eco_level: %s moved onto the input of %s, %d sinks %.1f ps earlier" $name [$parent_driver getName] [llength $::tree_sinks($name)] $amount]
  }
}
foreach edit $edits {
  lassign $edit kind name amount
  if {$kind eq "raise"} {
    feed_delay $name $amount
    incr chains
    incr added $amount
    puts [format "eco_level: %d delay buffers in front of %s, %d sinks %.1f ps later" $amount $name [llength $::tree_sinks($name)] [chain_delay $amount]]
  }
}
puts "eco_level: $removed delay buffers taken out, $moved branches moved up, $added delay buffers added in front of $chains branches"

# Legalize the new delay buffers around the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED" && ![string match clk_level_eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Report the prediction
foreach corner {slow fast} name {SS FF} {
  lassign [level_figures $sinks after_$corner] low mean top
  puts [format "eco_level: predicted %s %d sinks, min %.1f, mean %.1f, max %.1f, spread %.1f ps" $name [llength $sinks] $low $mean $top [expr {$top - $low}]]
  lassign [level_figures $macro_pins after_$corner] low mean top
  puts [format "eco_level: predicted %s reg files, min %.1f, mean %.1f, max %.1f ps" $name $low $mean $top]
}
