# Regional clock roots before the tree

# Make the geometry's figures global for region_of, since hooks run inside a proc
foreach name {west_x east_x east_strip_x north_top north_y south_y south_top channel_middle column_channel} {
  set ::$name [set $name]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
# The tree builder skips a net whose driver is one of its own buffer masters
# (CTS-0105), so the roots are BUFx24, which its lists do not hold
set region_buffer BUFx24_ASAP7_75t_L

proc region_of {x y} {
  if {$x < $::west_x} {
    return [expr {$y >= $::channel_middle ? "WN" : "WS"}]
  }
  if {$x >= $::east_strip_x} {
    return [expr {$y >= $::channel_middle ? "EN" : "ES"}]
  }
  if {$y >= $::north_top} {
    return MN
  }
  if {$y < $::south_y} {
    return MS
  }
  # Split the channels into their four arms, since one tree over both reached
  # 88 ps of spread (run record top_region_1)
  if {$y >= $::south_top && $y < $::north_y} {
    return [expr {$x < $::east_x - $::column_channel / 2 ? "CW" : "CE"}]
  }
  return [expr {$y >= $::channel_middle ? "CN" : "CS"}]
}

# Give each load on the clock net to the region where it stands
array unset region_loads
array unset ::root_class
set ::gate_roots {}
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  # Keep gates with a tree behind them on the clock net as roots of their own
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    set loads 0
    if {$gated != "NULL"} {
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads > 1} {
      lappend ::gate_roots [$inst getName]
      set ::root_class([$inst getName]) [region_of $x $y]
      lappend gated_nets [$gated getName]
      continue
    }
  }
  lappend region_loads([region_of $x $y]) [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
}
puts "region_roots: [llength $::gate_roots] clock gates with a tree behind them are roots of their own"

# Put a root at the centroid of each region's loads
set ::clock_region_nets {}
foreach region [lsort [array names region_loads]] {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $region_loads($region) {
    lassign $load pin x y
    lappend pins $pin
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  insert_buffer -net [$clock_net getName] -load_pins $pins -buffer_cell $region_buffer -location [list $cx $cy] \
    -buffer_name clk_region_$region -net_name clk_region_${region}_net
  # Take the numbers off the names that insert_buffer made unique
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp "^clk_region_${region}\\d*\$" [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      $inst rename clk_region_$region
      $output rename clk_region_${region}_net
    }
  }
  lappend ::clock_region_nets clk_region_${region}_net
  set ::root_class(clk_region_$region) $region
  puts [format "region_roots: %-2s %5d loads, root at (%.1f, %.1f) um" $region $count $cx $cy]
}

# ring_clk (design review C6): the partitions' ring_clk pins come off the net,
# as their core_clk pins do in clock_trunk.tcl, and hang on a trunk of their
# own after the tree (region_trunk.tcl). Every other load of the net goes
# behind one root at the loads' centroid, whose tree the tree builder builds,
# with a tree of its own behind each clock gate there that drives more than
# one register (the status crossing's destination gate drives 18). Without
# this the ring registers hung on repair buffers: 139.9 ps of clock slew at TT
# behind the gate and hold misses between the ring registers (run record
# top_region_2).
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_taken 0
foreach iterm [$ring_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] == "ring_clk"} {
    $iterm disconnect
    incr ring_taken
  }
}
if {$ring_taken != 4} {
  utl::error FLW 52 "expected 4 partition ring_clk pins on [$ring_net getName], found $ring_taken"
}
set ring_pins {}
set sum_x 0.0
set sum_y 0.0
set ring_gated_nets {}
foreach iterm [$ring_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lappend ring_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  set sum_x [expr {$sum_x + double($x) / $dbu}]
  set sum_y [expr {$sum_y + double($y) / $dbu}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated != "NULL" && [llength [$gated getITerms]] > 2} {
      lappend ring_gated_nets [$gated getName]
    }
  }
}
set ring_x [expr {$sum_x / [llength $ring_pins]}]
set ring_y [expr {$sum_y / [llength $ring_pins]}]
insert_buffer -net [$ring_net getName] -load_pins $ring_pins -buffer_cell $region_buffer -location [list $ring_x $ring_y] \
  -buffer_name clk_ring_top -net_name clk_ring_top_net
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^clk_ring_top\d*$} [$inst getName]]} {
    [[$inst findITerm Y] getNet] rename clk_ring_top_net
    $inst rename clk_ring_top
  }
}
if {[$block findNet clk_ring_top_net] == "NULL"} {
  utl::error FLW 53 "ring root clk_ring_top not made"
}
puts [format "region_roots: ring %d loads, root at (%.1f, %.1f) um, 4 partition ring_clk pins taken off, gated nets %s" \
  [llength $ring_pins] $ring_x $ring_y $ring_gated_nets]

detailed_placement
check_placement -verbose

# Build one tree a region, each from its root, and the ring's
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join [concat $::clock_region_nets $gated_nets clk_ring_top_net $ring_gated_nets] " "]]]
puts "region_roots: CTS_ARGS $::env(CTS_ARGS)"
