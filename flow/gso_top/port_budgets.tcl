# Partition port budgets measured on the routed top, one corner a session
#
# The partition's constraints count their port delays from the clock's mean
# arrival at its registers (at_mean_arrival), so every figure here is taken
# relative to the clock's arrival at the instance's core_clk pin plus the
# partition's latency behind that pin (PARTITION_CLOCK_LATENCY at SS,
# PARTITION_CLOCK_LATENCY_FAST at FF, from its routed and extracted run).
#
# Reads the top's final database with its extracted parasitics at the one
# corner that the session loaded (CORNERS=slow for the maximum budgets,
# CORNERS=fast for the minimum ones), the partitions' timing views as the flow
# reads them, and the top's constraints with the tree built. For each
# partition instance and each interface group of its pins it prints, relative
# to the clock's arrival at that instance's core_clk pin:
#   inputs:  the latest (slow) or earliest (fast) arrival of data at the pins,
#            which the partition's set_input_delay -max or -min must cover;
#   outputs: at slow, the external delay that the top needs after the pin,
#            period less the time from the clock pin to the pin's required
#            time (set_output_delay -max); at fast, the hold requirement after
#            the pin (set_output_delay -min).
# Lines start with "budget:" and end with the pin that sets the figure.
# BUDGET_REPORT names the file that receives them as well.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 40 "port_budgets.tcl: load one corner a session (CORNERS=$::env(CORNERS))"
}
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set latency [expr {$corner eq "slow" ? $::env(PARTITION_CLOCK_LATENCY) : $::env(PARTITION_CLOCK_LATENCY_FAST)}]

# Interface groups of the partition's pins, by name
# and the clock that times them. The ring runs on ring_clk, whose figures are
# taken from the clock's arrival at the instance's ring_clk pin alone (no
# latency behind that pin is measured). scan_en and test_mode are held by case
# analysis in sign-off's modes and are left out.
set groups {
  lanes          core_clk {in*_valid in*_marker in*_cut in*_eop in*_data*}
  credits        core_clk {credit* boundary_credit*}
  order          core_clk {order_valid order_lane* order_ready}
  config_ready   core_clk {config_ready}
  stream_output  core_clk {out_valid out_data* out_keep* out_eop out_ready}
  core_reset     core_clk {core_rst_n}
  scan_core      core_clk {scan_in[0] scan_out[0]}
  ring           ring_clk {ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_rst_n}
  scan_ring      ring_clk {scan_in[1] scan_out[1]}
}

proc worst_pin_value {pins property pick} {
  set best ""
  set best_pin ""
  foreach pin $pins {
    foreach suffix {rise fall} {
      set value [get_property $pin ${property}_$suffix]
      if {$value eq "" || $value eq "INF" || $value eq "-INF" || abs($value) > 1e6} {
        continue
      }
      if {$best eq "" || ($pick eq "max" && $value > $best) || ($pick eq "min" && $value < $best)} {
        set best $value
        set best_pin [get_full_name $pin]
      }
    }
  }
  return [list $best $best_pin]
}

set handle [open $::env(BUDGET_REPORT) w]
proc say {handle line} {
  puts $line
  puts $handle $line
}
say $handle [format "budget: corner %s, figures in ps relative to the mean clock arrival at each instance's registers (core_clk pin plus %.1f ps), ring groups to the ring_clk pin" $corner $latency]
set instances {}
foreach cell [get_cells -filter "ref_name == gso_stream"] {
  lappend instances [get_full_name $cell]
}
set instances [lsort $instances]
if {![llength $instances]} {
  utl::error FLW 41 "port_budgets.tcl: no gso_stream instance"
}
foreach instance $instances {
  foreach {group clock patterns} $groups {
    set period [get_property [get_clocks $clock] period]
    set clock_arrival [get_property [get_pins $instance/$clock] arrival_${side}_rise]
    if {$clock_arrival eq ""} {
      utl::error FLW 42 "port_budgets.tcl: no clock arrival at $instance/$clock"
    }
    # The reference: the partition's registers' mean clock arrival
    if {$clock eq "core_clk"} {
      set clock_arrival [expr {$clock_arrival + $latency}]
    }
    foreach direction {input output} {
      set pins {}
      foreach pattern $patterns {
        foreach pin [get_pins -quiet $instance/$pattern -filter "direction == $direction"] {
          # Pins held constant or unclocked (resets, scan controls) have no timed arrival
          lappend pins $pin
        }
      }
      if {![llength $pins]} {
        continue
      }
      if {$direction eq "input"} {
        lassign [worst_pin_value $pins arrival_$side $side] value pin
        if {$value eq ""} {
          say $handle [format "budget: %-10s %-14s input  %-4s untimed (%d pins)" $instance $group $side [llength $pins]]
          continue
        }
        say $handle [format "budget: %-10s %-14s input  %-4s %7.1f  %s" $instance $group $side [expr {$value - $clock_arrival}] $pin]
      } else {
        # Required time at the pin from its arrival and slack
        set value ""
        set worst_pin ""
        foreach pin $pins {
          foreach suffix {rise fall} {
            set arrival [get_property $pin arrival_${side}_$suffix]
            set slack [get_property $pin slack_${side}_$suffix]
            if {$arrival eq "" || $slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
              continue
            }
            if {$side eq "max"} {
              # External delay that the top needs after the pin
              set external [expr {$period - ($arrival + $slack - $clock_arrival)}]
            } else {
              # Hold requirement after the pin: the required earliest arrival, negated as set_output_delay -min takes it
              set external [expr {-($arrival - $slack - $clock_arrival)}]
            }
            # The most demanding pin: the largest external delay at max, the
            # most negative minimum delay (the latest required arrival) at min
            if {$value eq "" || ($side eq "max" && $external > $value) || ($side eq "min" && $external < $value)} {
              set value $external
              set worst_pin [get_full_name $pin]
            }
          }
        }
        if {$value eq ""} {
          say $handle [format "budget: %-10s %-14s output %-4s untimed (%d pins)" $instance $group $side [llength $pins]]
          continue
        }
        say $handle [format "budget: %-10s %-14s output %-4s %7.1f  %s" $instance $group $side $value $worst_pin]
      }
    }
  }
}
close $handle
