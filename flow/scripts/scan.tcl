# Scan insertion on the database
# ASAP7's scan flop (SDFH) has only QN, like the DFFHQN that synthesis maps to,
# so every chain inverts from one flop to the next.

# Buffers, which the traces below pass through
proc scan_is_buffer {master} {
  return [regexp {^(BUF|HB)} [$master getName]]
}

# Output pin that drives a net
proc scan_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port at the root of a register's clock pin, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage: its D comes straight from a register of another
# clock or from an input port
proc scan_first_stage {inst roots} {
  set net [[$inst findITerm D] getNet]
  while {1} {
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      return 1
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set source [$driver getInst]
    if {[scan_is_buffer [$source getMaster]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {![dict exists $roots [$source getName]]} {
      return 0
    }
    return [expr {[dict get $roots [$source getName]] ne [dict get $roots [$inst getName]]}]
  }
}

# Swap each DFFHQN for the SDFH of the same drive and Vt, keeping its name, and tie SE to the enable
proc scan_replace {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
    set scan [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    if {$scan eq "NULL"} {
      error "Scan: no scan flop for [$master getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }

  # Stop on any register that scan can't reach
  set others {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
      lappend others "[$inst getName] ($name)"
    }
  }
  if {[llength $others]} {
    error "Scan: registers without a scan twin: [join [lrange $others 0 9] {, }]"
  }
  puts "Scan: $swapped flops swapped for SDFH, SE on $enable_port"
}

# Make the port's net driven from the given net, through a buffer next to the chain's end
proc scan_drive_port {port net near} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]

  # Find the buffer input that the port's constant or an earlier chain end reaches
  set input ""
  set trace $port_net
  while {1} {
    set driver [scan_driver $trace]
    if {$driver eq ""} break
    set source [$driver getInst]
    if {![scan_is_buffer [$source getMaster]]} break
    set input [$source findITerm A]
    set trace [$input getNet]
  }

  # Add a buffer where the port still comes from a tie cell
  if {$input eq ""} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    # No brackets in the name: scan_out[0]_driver came out escaped in the SPEF
    # and matched no instance
    set buffer [odb::dbInst_create $block $master [regsub -all {\[([0-9]+)\]} $port {_\1}]_driver]
    if {$driver ne ""} {
      $driver disconnect
    }
    [$buffer findITerm Y] connect $port_net
    set input [$buffer findITerm A]
    lassign [$near getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }

  set old [$input getNet]
  $input disconnect
  $input connect $net

  # Remove tie cells and nets left with nothing to drive
  if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] <= 1 && ![llength [$old getBTerms]]} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $old
  }
}

# Stitch one chain for each clock, from scan_in[N] to scan_out[N]. With
# by_clock_net set, the flops of each clock net (a clock gate's output, or the
# ungated root) stay together, on an open path by placement from the chain's
# scan_in pin to its scan_out pin (scan_group_by_clock_net); without it, the
# flops follow a serpentine over bands of rows.
proc scan_stitch {chains {band_rows 10} {by_clock_net 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band_height [expr {$band_rows * 270}]

  set roots {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict set roots [$inst getName] [scan_clock_root $inst]
    lappend flops $inst
  }

  set index 0
  foreach clock $chains {
    set ranked {}
    foreach inst $flops {
      if {[dict get $roots [$inst getName]] ne $clock} continue
      lassign [$inst getLocation] x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend ranked [list $band $along $inst]
    }
    if {![llength $ranked]} {
      error "Scan: no flop on $clock"
    }
    if {$by_clock_net} {
      set ranked [scan_group_by_clock_net $ranked \
        [scan_port_location "scan_in\[$index\]"] [scan_port_location "scan_out\[$index\]"]]
    } else {
      set ranked [lsort -command scan_compare $ranked]
    }
    set chain {}
    foreach entry $ranked {
      lappend chain [lindex $entry 2]
    }

    # Move a register that is no synchronizer's first stage to the end
    for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
      if {![scan_first_stage [lindex $chain $last] $roots]} break
    }
    if {$last < 0} {
      error "Scan: every flop on $clock is a synchronizer's first stage"
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
    }
    scan_drive_port "scan_out\[$index\]" $previous [lindex $chain end]
    puts "Scan: chain $index on $clock, [llength $chain] flops, ends at [[lindex $chain end] getName]"
    incr index
  }
}

# Centre of a port's pin, in database units
proc scan_port_location {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "Scan: no port $port"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "Scan: port $port has no pin shape"
}

# Open path through the points {x y payload}, from the point start to the
# point end, both {x y}: nearest neighbour from start, then 2-opt moves with
# both ends fixed, on Manhattan length. Returns the payloads in path order.
proc scan_path {points start end {max_passes 20}} {
  set n [llength $points]
  if {$n == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }

  # Nearest neighbour from start
  set free [lrepeat $n 1]
  set order {}
  lassign $start cx cy
  for {set k 0} {$k < $n} {incr k} {
    set best -1
    set best_d 0
    for {set i 0} {$i < $n} {incr i} {
      if {![lindex $free $i]} continue
      set d [expr {abs([lindex $xs $i] - $cx) + abs([lindex $ys $i] - $cy)}]
      if {$best < 0 || $d < $best_d} {
        set best $i
        set best_d $d
      }
    }
    lset free $best 0
    lappend order $best
    set cx [lindex $xs $best]
    set cy [lindex $ys $best]
  }

  # 2-opt on the sequence start, points..., end: reverse a run where that shortens the path
  set px [concat [list [lindex $start 0]] [lmap i $order {lindex $xs $i}] [list [lindex $end 0]]]
  set py [concat [list [lindex $start 1]] [lmap i $order {lindex $ys $i}] [list [lindex $end 1]]]
  set seq [concat [list -1] $order [list -1]]
  for {set pass 0} {$pass < $max_passes} {incr pass} {
    set improved 0
    for {set i 1} {$i < $n} {incr i} {
      set ax [lindex $px [expr {$i - 1}]]
      set ay [lindex $py [expr {$i - 1}]]
      set bx [lindex $px $i]
      set by [lindex $py $i]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j <= $n} {incr j} {
        set cx [lindex $px $j]
        set cy [lindex $py $j]
        set dx [lindex $px [expr {$j + 1}]]
        set dy [lindex $py [expr {$j + 1}]]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set px [lreplace $px $i $j {*}[lreverse [lrange $px $i $j]]]
          set py [lreplace $py $i $j {*}[lreverse [lrange $py $i $j]]]
          set seq [lreplace $seq $i $j {*}[lreverse [lrange $seq $i $j]]]
          set bx [lindex $px $i]
          set by [lindex $py $i]
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} break
  }
  return [lmap i [lrange $seq 1 end-1] {lindex $points $i 2}]
}

# Manhattan length of a chain of {x y} points
proc scan_length {points} {
  set length 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] ax ay
    lassign [lindex $points $i] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  return $length
}

# Order inside each clock net's group, so that a shift hop joins two flops of
# one gate's branch except where the chain passes from one group to the next.
# A group is cut into pieces of at most 400 flops by location.
# The groups follow an open path of their centres from the scan_in pin to the
# scan_out pin; inside a group the flops follow an open path from where the
# chain enters to the next group's centre (or the scan_out pin), so every hop
# joins neighbours.
proc scan_group_by_clock_net {ranked start end} {
  set groups {}
  foreach entry $ranked {
    dict lappend groups [[[lindex $entry 2] findITerm CLK] getNet] $entry
  }

  # Cut groups of more than 400 flops in halves across their longer side, so
  # that the path can pass a wide group (the ungated flops span both strips)
  # on its way out and again on its way back to scan_out
  set pieces {}
  set count 0
  dict for {net entries} $groups {
    set work [list $entries]
    while {[llength $work]} {
      set entries [lindex $work 0]
      set work [lrange $work 1 end]
      if {[llength $entries] <= 400} {
        dict set pieces "$net.[incr count]" $entries
        continue
      }
      set xs [lmap entry $entries {lindex [[lindex $entry 2] getLocation] 0}]
      set ys [lmap entry $entries {lindex [[lindex $entry 2] getLocation] 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set keyed [lmap entry $entries {list [lindex [[lindex $entry 2] getLocation] $axis] $entry}]
      set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
      set half [expr {[llength $sorted] / 2}]
      lappend work [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
  }
  set groups $pieces
  set centres {}
  dict for {net entries} $groups {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      lassign [[lindex $entry 2] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    lappend centres [list [expr {round($x / [llength $entries])}] [expr {round($y / [llength $entries])}] $net]
  }
  set nets [scan_path $centres $start $end]
  set centre_of {}
  foreach centre $centres {
    dict set centre_of [lindex $centre 2] [lrange $centre 0 1]
  }

  set ordered {}
  set here $start
  set trail [list $start]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    set net [lindex $nets $k]
    set next [expr {$k + 1 < [llength $nets] ? [dict get $centre_of [lindex $nets [expr {$k + 1}]]] : $end}]
    set entries [dict get $groups $net]
    set points {}
    foreach entry $entries {
      lassign [[lindex $entry 2] getLocation] x y
      lappend points [list $x $y $entry]
    }
    set entries [scan_path $points $here $next]
    foreach entry $entries {
      lappend trail [[lindex $entry 2] getLocation]
    }
    set ordered [concat $ordered $entries]
    set here [[lindex $entries end 2] getLocation]
  }
  lappend trail $end
  puts [format "Scan: %d flops in %d pieces of clock-net groups, %.1f um from scan_in through the chain to scan_out" \
    [llength $ordered] [llength $nets] [expr {double([scan_length $trail]) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
  return $ordered
}

# Serpentine order: bands from north to south, west to east in every other band
proc scan_compare {a b} {
  lassign $a band_a along_a
  lassign $b band_b along_b
  if {$band_a != $band_b} {
    return [expr {$band_b - $band_a}]
  }
  return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}]
}
