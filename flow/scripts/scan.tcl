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

# A synchronizer's first stage: its D comes straight from a register of another clock
proc scan_first_stage {inst roots} {
  set net [[$inst findITerm D] getNet]
  while {1} {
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

# Stitch one chain for each clock, in a serpentine over bands of rows. With
# by_clock_net set, the flops of each clock net (a clock gate's output, or the
# ungated root) stay together, and the groups follow the serpentine by their
# centres.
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
      set ranked [scan_group_by_clock_net $ranked $band_height]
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

# Serpentine order inside each clock net's group, groups by their centres
proc scan_group_by_clock_net {ranked band_height} {
  set groups {}
  foreach entry $ranked {
    dict lappend groups [[[lindex $entry 2] findITerm CLK] getNet] $entry
  }
  set centres {}
  dict for {net entries} $groups {
    set x 0.0
    set y 0.0
    foreach entry $entries {
      lassign [[lindex $entry 2] getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
    }
    set x [expr {round($x / [llength $entries])}]
    set y [expr {round($y / [llength $entries])}]
    set band [expr {$y / $band_height}]
    lappend centres [list $band [expr {$band % 2 ? -$x : $x}] $net]
  }
  set ordered {}
  foreach centre [lsort -command scan_compare $centres] {
    set ordered [concat $ordered [lsort -command scan_compare [dict get $groups [lindex $centre 2]]]]
  }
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
