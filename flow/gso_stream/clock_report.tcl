# Clock latency of the partition at one corner
# Run in a session with one corner loaded, on a database with its tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(STREAM_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Latency of each sink, midway between early and late, from the clock port
proc sink_latency {pin clock} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    return ""
  }
  return [expr {1e12 * [lindex [dict values [dict get $found $clock]] 0]}]
}

proc summary {label values} {
  if {![llength $values]} {
    return [format "%-28s none" $label]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%-28s %5d sinks, min %6.1f, mean %6.1f, max %6.1f ps, spread %5.1f ps" $label [llength $values] \
    [lindex $sorted 0] $mean [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

set out [open $::env(CLOCK_REPORT) w]
puts $out "Clock latency from the clock port, corner $::env(CORNERS), [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne {} ? {extracted} : [expr {[grt::have_routes] ? {global-route estimate} : {placement estimate}}]}], [expr {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) ? {port without driving cell} : {port driven by the budget cell}}]"
foreach clock {core_clk ring_clk} {
  set flops {}
  set gates {}
  set macros {}
  set registers [::clock_arrival::latencies {fakeregfile_128x64}]
  if {[dict exists $registers $clock]} {
    dict for {pin corners} [dict get $registers $clock] {
      lappend flops [expr {1e12 * [lindex [dict values $corners] 0]}]
    }
  }
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
      set value [sink_latency $pin $clock]
      if {$value ne ""} {
        lappend gates $value
      }
    } elseif {$master eq "fakeregfile_128x64"} {
      foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == wclk || lib_pin_name == rclk"] {
        set value [sink_latency $pin $clock]
        if {$value ne ""} {
          lappend macros $value
        }
      }
    }
  }
  foreach line [list [summary "$clock flops" $flops] [summary "$clock clock gates (CLK)" $gates] [summary "$clock register file clocks" $macros]] {
    puts $line
    puts $out $line
  }
}
close $out
report_clock_skew
