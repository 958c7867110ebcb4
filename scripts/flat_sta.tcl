# Flat timing and clock report across both levels

source scripts/flat_load.tcl
set report $::env(FLAT_REPORT)
set name "flat $mode $corner"

# Report parasitics coverage. A driver with only some loads annotated means that
# a partition net was not joined to its top net.
set coverage_file [file join [file dirname $::env(FLAT_SPEF)] coverage_${mode}_${corner}.txt]
report_parasitic_annotation > $coverage_file
set coverage [read [open $coverage_file]]
puts -nonewline $coverage
if {![regexp {Found (\d+) partially unannotated drivers} $coverage -> partial] || $partial > 0} {
  puts "FAIL flat $mode $corner: cannot run: parasitics coverage unknown or partial"
  exit 1
}

if {$report eq "timing"} {

  # Slack of every path
  set results {}
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    dict set results $check [list $wns $tns]
    puts [format "Flat %s %s: %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $wns $tns]
    set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "Flat %s %s: worst %s path %s to %s" $mode $corner $check \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    report_checks -path_delay $side -group_path_count 1 -format full_clock -digits 1
  }

  # Worst paths across a partition boundary
  set boundary [get_pins -of_objects [get_cells $partitions]]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $name: no $check path through a partition boundary"
      exit 1
    }
    foreach path $paths {
      puts [format "Flat %s %s: crossing %s slack %.1f ps, %s to %s" $mode $corner $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    dict lappend results $check [format %.1f [get_property [lindex $paths 0] slack]]
    report_checks -path_delay $side -through $boundary -format full_clock -digits 1
  }

  # Worst slack of each interface group of each partition instance, so that
  # the R0 and MX placements can be compared against the partition's budgets
  set groups {
    lanes          {in*_valid in*_marker in*_cut in*_eop in*_data*}
    credits        {credit* boundary_credit*}
    order          {order_valid order_lane* order_ready}
    config_ready   {config_ready}
    stream_output  {out_valid out_data* out_keep* out_eop out_ready}
    ring           {ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
    scan           {scan_in* scan_out*}
  }
  foreach partition $partitions {
    foreach {group patterns} $groups {
      set pins {}
      foreach pattern $patterns {
        set pins [concat $pins [get_pins -quiet $partition/$pattern]]
      }
      if {![llength $pins]} {
        puts "FAIL $name: no pins of group $group on $partition"
        exit 1
      }
      set figures {}
      foreach {check side} {setup max hold min} {
        set path [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack] 0]
        lappend figures [expr {$path eq "" ? "untimed" : [format %.1f [get_property $path slack]]}]
      }
      puts [format "BOUNDARY %s %s %s %s %s %s" $mode $corner $partition $group {*}$figures]
    }
  }

  # Setup counts at the slow corner only, hold at both
  set failed 0
  lassign [dict get $results setup] setup_wns setup_tns setup_crossing
  lassign [dict get $results hold] hold_wns hold_tns hold_crossing
  if {$corner eq "slow" && $setup_wns < 0} {
    set failed 1
  }
  if {$hold_wns < 0} {
    set failed 1
  }
  puts [format "RESULT %s %s %.1f %.1f %s %.1f %.1f %s" $mode $corner $setup_wns $setup_tns $setup_crossing \
    $hold_wns $hold_tns $hold_crossing]
  if {$failed} {
    puts "FAIL $name"
    exit 1
  }
  puts "PASS $name"

} elseif {$report eq "clocks"} {

  # Late arrival of each register or register-file clock pin, rising edge.
  # Clock gates are no sinks, and register files are taken by their two clock pins.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set cell_type [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell_type] || [string match fakeregfile* $cell_type]} continue
    lappend sinks $pin
  }
  foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    lappend sinks [get_pins [get_full_name $macro]/wclk] [get_pins [get_full_name $macro]/rclk]
  }
  foreach pin $sinks {
    set full [get_full_name $pin]
    set group top
    foreach partition $partitions {
      if {[string match $partition/* $full]} {
        set group $partition
      }
    }
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
      append group _sram
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts "FAIL $name: $full has [llength $clocks] clocks"
      exit 1
    }
    set clock [get_full_name $clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      puts "FAIL $name: no arrival at $full"
      exit 1
    }
    dict lappend arrivals [list $group $clock] $arrival
    if {$clock eq "core_clk"} {
      lappend core_arrivals $arrival
    }
  }

  # Insertion by group and clock
  set failed 0
  puts [format "%-18s %-9s %6s %8s %8s %8s %8s" group clock sinks min mean max spread]
  foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set minimum [tcl::mathfunc::min {*}$values]
    set maximum [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-18s %-9s %6d %8.1f %8.1f %8.1f %8.1f" {*}$key [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    puts [format "RESULT insertion %s %s %d %.1f %.1f %.1f %.1f" {*}$key [llength $values] $minimum $mean $maximum [expr {$maximum - $minimum}]]
    if {$maximum > 595} {
      puts [format "FAIL %s: %s insertion %.1f ps over 595 ps" $name $key $maximum]
      set failed 1
    }
  }

  # Skew across the core domain
  set skew [expr {[tcl::mathfunc::max {*}$core_arrivals] - [tcl::mathfunc::min {*}$core_arrivals]}]
  puts [format "RESULT skew core_clk %d %.1f" [llength $core_arrivals] $skew]
  if {$skew > 100} {
    puts [format "FAIL %s: core_clk skew %.1f ps over 100 ps" $name $skew]
    set failed 1
  }
  if {$failed} {
    puts "FAIL $name clocks"
    exit 1
  }
  puts "PASS $name clocks"
}
