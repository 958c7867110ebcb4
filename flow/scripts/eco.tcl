# ECO round on a routed level
#
# Reads the final database of the partition or the top with its extracted
# parasitics at both corners, reads the level's constraints (ECO_SDC) again so
# that the port budgets count from the routed tree's mean arrival, strengthens
# the drivers of nets over the slew limit, splits clock nets whose sinks
# spread, repairs slew, setup and hold, moves only new and resized cells,
# destroys the wires of the nets that changed and of those named in
# ECO_REROUTE_NETS, and saves the round for eco_route.tcl. The partition's
# first full sign-off run (run record stream_route_1) found 112 slew pins, hold
# misses at FF on 264 endpoints and at 126 outputs, and three setup misses.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Extracted parasitics at each corner, then the constraints with the tree built
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
eco_report before

# Record the cells as they are before the edits, so that only new and resized cells move
proc snapshot_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set masters [snapshot_masters]

# The kit's delay cells for hold, as in the tree's repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

remove_fillers
global_route -start_incremental

# Strengthen the drivers of the nets over the slew limit, read before any edit.
# repair_design left nets such as an AO21x1 driving 36 um to a single load
# (run record stream_route_3). Each such driver is sized up one step in its
# family; a driver at its family's top gets a buffer halfway to its loads.
proc drive_strength {name} {
  if {![regexp {x(p?)([0-9]+)(p([0-9]+))?f?_ASAP7} $name -> point whole - fraction]} {
    return -1
  }
  if {$point eq "p"} {
    return [expr {double("0.$whole")}]
  }
  return [expr {$whole + ($fraction eq "" ? 0.0 : double("0.$fraction"))}]
}
proc stronger_master {master} {
  set name [$master getName]
  if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_\w+)$} $name -> family suffix]} {
    return ""
  }
  set strength [drive_strength $name]
  set best ""
  set best_strength 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set other [$candidate getName]
      if {![regexp "^[string map {[ \\[ ] \\]} $family]x\[0-9p\]+f?$suffix\$" $other]} {
        continue
      }
      set other_strength [drive_strength $other]
      if {$other_strength > $strength && $other_strength < $best_strength} {
        set best $candidate
        set best_strength $other_strength
      }
    }
  }
  return $best
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set slow_drivers [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] [get_property $driver lib_pin_name]
  }
}
set sized 0
set split 0
dict for {driver_name driver_pin} $slow_drivers {
  set inst [sta::sta_to_db_inst [get_cells $driver_name]]
  set master [stronger_master [$inst getMaster]]
  if {$master ne ""} {
    puts "eco: slew, $driver_name [[$inst getMaster] getName] -> [$master getName]"
    replace_cell $driver_name [$master getName]
    incr sized
    continue
  }
  set net [[$inst findITerm $driver_pin] getNet]
  set net_name [$net getName]
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  lassign [$inst getLocation] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {($driver_x + $x / [llength $loads]) / 2 / $dbu}] [expr {($driver_y + $y / [llength $loads]) / 2 / $dbu}]]
  puts "eco: slew, $net_name from $driver_name buffered at $location"
  insert_buffer -net [$net getName] -load_pins $loads -buffer_cell BUFx6f_ASAP7_75t_R -location $location \
    -buffer_name eco_slew -net_name eco_slew_net
  incr split
}
puts "eco: [dict size $slow_drivers] drivers of nets over the slew limit, $sized sized up, $split buffered"

# Split clock nets whose sinks spread far from their driver. Lane 0's slot
# trees end in leaf nets of nine flops over 62 um of the pin channel between
# two register files, 52 ps of wire and 175 to 231 ps of slew at SS (run
# record stream_route_2), and some leaf buffers stand 50 um from their flops.
# Each group of sinks within ECO_CLOCK_SPAN um gets a clock buffer at its
# centre, except the group nearest the driver where it lies within that span.
set clock_span [expr {round($::env(ECO_CLOCK_SPAN) * [$block getDbUnitsPerMicron])}]
# The nets are chosen before any edit, since an edit leaves the timer on
# wire-load models for the nets that it touches.
set split_nets 0
set clock_buffers 0
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew < $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {![dict exists $slow_nets [$net getName]] || [dict get $slow_nets [$net getName]] < $slew} {
    dict set slow_nets [$net getName] $slew
  }
}
dict for {net_name slew} $slow_nets {
  set net [$block findNet $net_name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $y $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  set group {}
  foreach sink [lsort -integer -index 0 $sinks] {
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $clock_span} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
  }
  lappend groups $group
  set nearest -1
  set nearest_distance 0
  set index 0
  foreach group $groups {
    set x [expr {([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]]) / [llength $group]}]
    set y [expr {([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]]) / [llength $group]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$nearest < 0 || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
    incr index
  }
  if {$nearest_distance > $clock_span} {
    set nearest -1
  } elseif {[llength $groups] < 2} {
    continue
  }
  set index 0
  foreach group $groups {
    if {$index != $nearest} {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 0]}]
      }
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -net [$net getName] -load_pins [lmap sink $group {lindex $sink 2}] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]] \
        -buffer_name eco_clkbuf -net_name eco_clknet
      incr clock_buffers
    }
    incr index
  }
  puts [format "eco: clock net %s, %d sinks, slew %.1f ps, split into %d groups" [$net getName] [llength $sinks] $slew [llength $groups]]
  incr split_nets
}
puts "eco: $split_nets clock nets split with $clock_buffers buffers"

repair_design -verbose
# No buffer removal and no pin swaps: their nets would keep old wires to pins
# of unchanged cells, which the router would not see as changed
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Mend what hold repair leaves (RSZ-0064) with a delay cell in front of each
# missing endpoint, as the first round left scan_in[0] to a scan input at -0.9 ps
for {set pass 0} {$pass < 3} {incr pass} {
  set missing [sta::endpoint_violation_count min]
  if {$missing == 0} {
    break
  }
  set mended 0
  foreach path [find_timing_paths -path_delay min -group_path_count $missing -slack_max 0.0] {
    set pin [get_full_name [get_property $path endpoint]]
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set dbu [$block getDbUnitsPerMicron]
    set location [lmap c [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation] {expr {double($c) / $dbu}}]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell HB1xp67_ASAP7_75t_R -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr mended
  }
  puts "eco: pass $pass, $mended hold endpoints given a delay cell"
}

# Legalize the new and resized cells around the locked rest, and destroy the
# wires of every signal net on a new or resized cell and on each cell that
# abuts one. In the first round (run record stream_route_1) the router stopped
# on DRT-1231 at a pin of an untouched register beside new hold buffers, whose
# access points the neighbours had taken.
proc legalize_and_release {masters} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName] && [$inst getPlacementStatus] == "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {![$inst isFixed]} {
      incr moved
    }
  }
  puts "eco: $moved new or resized cells to legalize"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] == "LOCKED" && [dict exists $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set reach [expr {round(0.6 * [$block getDbUnitsPerMicron])}]
  set new_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName]} {
      set box [$inst getBBox]
      lappend new_boxes [list [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set changed [dict create]
  foreach box $new_boxes {
    lassign $box x0 y0 x1 y1
    foreach inst [dict get $rows $y0] {
      set other [$inst getBBox]
      if {[$other xMax] > $x0 && [$other xMin] < $x1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
          }
        }
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [dict size $changed] nets on [llength $new_boxes] new or resized cells and their neighbours destroyed"
}
legalize_and_release $masters

# Nets that the extraction found without full parasitics are routed again
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net == "NULL"} {
      utl::error FLW 30 "ECO net $name not found"
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: wire of $name destroyed"
  }
}
global_route -end_incremental
eco_report "after repair, extracted parasitics and wire-load models for the changed nets"

# Save the round before detailed routing, which eco_route.tcl runs
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc
