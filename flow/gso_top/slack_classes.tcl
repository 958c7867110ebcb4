# Setup and hold misses by class

# Class of a timing path from its start and end points
proc path_class {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  if {$start_clock ne "" && $end_clock ne "" && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
    return "crossing between clocks"
  }
  if {[string match */SI $end]} {
    return [expr {[string match scan_in* $start] ? "scan input" : "scan hop"}]
  }
  if {[string match scan_out* $end]} {
    return "scan output"
  }
  # A partition's timing view starts its paths at the instance itself
  if {[string match u_stream* $start] && [string match u_out* $end]} {
    return "partition to output stage"
  }
  if {[string match u_stream* $start] || [string match u_stream* $end]} {
    return "partition boundary"
  }
  if {[string match *u_copy*u_macro* $start] || [string match *u_copy*u_macro* $end]} {
    return "order memory"
  }
  if {[string match u_broadcast* $start] || [string match u_broadcast* $end] || [string match u_lane* $start]} {
    return "lane broadcast"
  }
  if {![string match */* $start] || ![string match */* $end]} {
    return "port"
  }
  return "other"
}

# Count the failing endpoints of each class with their worst and total slack
proc report_slack_classes {delay {limit 20000}} {
  array unset count
  array unset worst
  array unset total
  set paths [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0 -sort_by_slack]
  foreach path $paths {
    set class [path_class $path]
    # Path properties come in the timer's user units (ps here)
    set slack [get_property $path slack]
    if {![info exists count($class)]} {
      set count($class) 0
      set worst($class) 0.0
      set total($class) 0.0
    }
    incr count($class)
    set worst($class) [expr {min($worst($class), $slack)}]
    set total($class) [expr {$total($class) + $slack}]
  }
  puts [format "slack_classes: %s misses, %d endpoints" $delay [llength $paths]]
  foreach class [lsort [array names count]] {
    puts [format "slack_classes: %-4s %-28s %6d endpoints, worst %8.1f ps, total %10.1f ps" $delay $class $count($class) $worst($class) $total($class)]
  }
}
