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

# Rebuild the fanout of select and enable nets that repair_design strung as
# chains of buffers in series along their loads. On the routed top of run
# record top_eco_1, u_out1/read_index[0] reached its 128 multiplexer loads
# through eleven slew buffers in series (383 ps) and the setup repair did not
# take them out. For each path that misses setup by more than ECO_CHAIN_SLACK
# ps and passes a repair buffer driven by another repair buffer, the chain's
# root driver is found here, before any edit; ahead of repair_design every
# repair buffer of its fanout tree is taken out and its loads are given a tree
# of their own: groups of at most ten loads by location, each behind a buffer
# at its centre, and groups of at most eight of those behind a second level.
proc eco_repair_buffer {inst} {
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  # Tree buffers and repeaters on clock nets are never chain members
  set out_net [[$inst findITerm Y] getNet]
  if {$out_net eq "NULL" || [$out_net getSigType] eq "CLOCK" || [string match clk* [$out_net getName]]} {
    return 0
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return 0
    }
  }
  return [regexp {(^|/)(load_slew|rebuffer|wire|split|max_cap|max_length|eco_fanout)[0-9]+$} [$inst getName]]
}
proc eco_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
# Split a list of {name x y} loads into groups of at most size, by halving
# along the longer side, and, with a span (um), until each group's bounding
# box is no wider and taller than that in all. In run record top_eco_2 the
# groups were cut by count alone: u_order.reserve_valid's 49 loads went into
# eight groups spread over the die, behind BUFx6f leaves, and read -233.1 ps.
proc eco_group_loads {loads size {span 0}} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[llength $loads] ? [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] : 0}]
  set height [expr {[llength $loads] ? [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] : 0}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $loads] <= $size && ([llength $loads] < 2 || $span <= 0 || ($width + $height) <= $span * $dbu)} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_group_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] [eco_group_loads [lrange $sorted $half end] $size $span]]
}
# Half-perimeter of the loads' bounding box in um
proc eco_load_span {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
proc eco_tree_level {net_name loads size cell dbu {span 0}} {
  set made {}
  foreach group [eco_group_loads $loads $size $span] {
    if {![llength $group]} {
      continue
    }
    set x [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / double([llength $group])}]
    set y [expr {([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / double([llength $group])}]
    insert_buffer -net $net_name -load_pins [lmap load $group {lindex $load 0}] -buffer_cell $cell \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name eco_fanout -net_name eco_fanout_net
    lappend made [list $x $y]
  }
  return $made
}

# Hold buffers that the paths through them no longer need, read before any
# edit (ECO_HOLD_RECOVER, the hold slack in ps that each removal must leave).
# Each round's hold repair works on estimates for the nets that the round
# changed: run record top_eco_2's repair put in 628 hold buffers against
# estimated misses, and the hold buffers reached 10.57% of the top's cell area
# after top_eco_1 against the limit of 10%. A buffer goes when the worst hold
# slack through its output, less its own earliest delay, keeps that margin;
# of buffers in series only one goes in a round.
set recover_keep [expr {[info exists ::env(ECO_HOLD_RECOVER)] && $::env(ECO_HOLD_RECOVER) ne "" ? $::env(ECO_HOLD_RECOVER) : ""}]
set recover {}
if {$recover_keep ne ""} {
  set touched [dict create]
  set considered 0
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)(eco_)?hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
      continue
    }
    if {[dict exists $touched [$in_net getName]] || [dict exists $touched [$out_net getName]]} {
      continue
    }
    incr considered
    set name [$inst getName]
    set out_pin [get_pins $name/Y]
    set in_pin [get_pins $name/A]
    set slack [get_property $out_pin slack_min]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    set delay 1e9
    foreach edge {rise fall} {
      set a [get_property $in_pin arrival_min_$edge]
      set y [get_property $out_pin arrival_min_$edge]
      if {$a ne "" && $y ne "" && abs($a) < 1e6 && abs($y) < 1e6} {
        set delay [expr {min($delay, $y - $a)}]
      }
    }
    if {$delay > 1e8 || $slack - $delay < $recover_keep} {
      continue
    }
    lappend recover $inst
    dict set touched [$in_net getName] 1
    dict set touched [$out_net getName] 1
  }
  puts "eco: [llength $recover] of $considered hold buffers to take out, each leaving at least $recover_keep ps of hold slack"
}

# Roots of buffer chains on paths that miss setup (rebuilt below, before repair_design)
set chain_slack [expr {[info exists ::env(ECO_CHAIN_SLACK)] && $::env(ECO_CHAIN_SLACK) ne "" ? $::env(ECO_CHAIN_SLACK) : ""}]
# ECO_CHAIN_LEAF_SPAN (um) bounds each leaf group of a rebuilt tree, and
# ECO_CHAIN_MAX_SPAN (um) the loads of a tree that is rebuilt at all; 0 is no bound
set chain_leaf_span [expr {[info exists ::env(ECO_CHAIN_LEAF_SPAN)] && $::env(ECO_CHAIN_LEAF_SPAN) ne "" ? $::env(ECO_CHAIN_LEAF_SPAN) : 0}]
set chain_max_span [expr {[info exists ::env(ECO_CHAIN_MAX_SPAN)] && $::env(ECO_CHAIN_MAX_SPAN) ne "" ? $::env(ECO_CHAIN_MAX_SPAN) : 0}]
if {$chain_slack ne ""} {
  set roots [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $chain_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![eco_repair_buffer $inst]} {
        continue
      }
      set upstream [eco_driver_iterm [[$inst findITerm A] getNet]]
      if {$upstream eq "NULL" || ![eco_repair_buffer [$upstream getInst]]} {
        continue
      }
      # Up the chain to its root driver
      while {$upstream ne "NULL" && [eco_repair_buffer [$upstream getInst]]} {
        set upstream [eco_driver_iterm [[[$upstream getInst] findITerm A] getNet]]
      }
      if {$upstream ne "NULL"} {
        dict set roots "[[$upstream getInst] getName]/[[$upstream getMTerm] getName]" \
          [list [[$upstream getInst] getName] [[$upstream getMTerm] getName]]
      }
    }
  }
}

# Record the cells as they are before the edits, so that only new and resized cells move
proc snapshot_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set masters [snapshot_masters]

# Record each signal net's pins, so that every net whose pins change in the
# edits (a buffer inserted or removed, pins swapped) gets its wire destroyed
# and is routed again, however the edit was made
proc net_pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot_net_pins {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pin_list $net]
    }
  }
  return $nets
}
set net_pins [snapshot_net_pins]

# The kit's delay cells for hold, as in the tree's repair
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# With ECO_GRT_REPAIR=1 the round routes with the level's own layers and
# adjustments, as its global route had them (on the regions4 round of run
# record top_region_5 this changed none of the round's figures)
if {[info exists ::env(ECO_GRT_REPAIR)] && $::env(ECO_GRT_REPAIR) == 1} {
  source $::env(FASTROUTE_TCL)
}

# With ECO_NEW_NET_ESTIMATE=placement (below) the round edits with no global
# route in the session, and routes every net globally once its edits are
# legalized: with placement estimates and an incremental route open, setup
# repair stopped on its first move (GRT-0703, top of run record top_mend_1).
set eco_hybrid [expr {[info exists ::env(ECO_NEW_NET_ESTIMATE)] && $::env(ECO_NEW_NET_ESTIMATE) eq "placement"}]
if {$eco_hybrid} {
  source $::env(FASTROUTE_TCL)
}
remove_fillers
if {!$eco_hybrid} {
  global_route -start_incremental
}

# The detailed placer's grid must be up before insert_buffer legalizes a new
# cell (in a fresh session it stopped on a division by zero in
# Opendp::pointOffMacro, grt_level.tcl); every cell is locked for it, so that
# nothing moves whose wires would then be stale
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The top levels its tree here, before the other edits (flow/gso_top/eco_level.tcl)
if {[info exists ::env(ECO_LEVEL_TCL)] && $::env(ECO_LEVEL_TCL) ne ""} {
  source $::env(ECO_LEVEL_TCL)
}

# The hold buffers chosen above go: each one's loads move to its input net
foreach inst $recover {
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
}
if {[llength $recover]} {
  puts "eco: [llength $recover] hold buffers taken out"
}

# Put back the port buffers that repair took out (ECO_PORT_BUFFERS). On the
# top of run record top_region_2, scan_in[1] reached a scan flop's SI pin with
# no buffer between from the placement's repair on, which sign-off's
# electrical check fails.
if {[info exists ::env(ECO_PORT_BUFFERS)] && $::env(ECO_PORT_BUFFERS) == 1} {
  set restored 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match *clk* [$bterm getName]]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_port_buffer$restored]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block eco_port_buffer${restored}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    puts "eco: port [$bterm getName] given a buffer"
    incr restored
  }
  puts "eco: $restored port buffers put back"
}

# With ECO_NEW_NET_ESTIMATE=placement the resizer estimates every net from
# placement here, and the extraction is read again over it, so that the
# extracted nets keep their parasitics and each net that the round makes or
# changes from here on is estimated from its pins' places. Without it a new
# net has no parasitics (EST-0027) and is timed with its pins alone: on the
# top of run record top_mend_1 the round's hold buffers then drove wires of
# over 100 um unseen, up to 1480 ps of slew, and its global route read
# -858.3 ps of setup where the round had read +1.0 ps (design review C11).
# It comes after the odb edits above (levelling, hold buffers taken out),
# since an estimate made before them leaves the resizer on EST-0104.
# The extraction read over the estimates leaves out every net whose pins the
# edits above changed (flow/scripts/spef_drop.py): a net that took over the
# loads of a hold buffer taken out would otherwise keep the extraction of its
# short stub. On the first such round (variant eco3 of run record
# top_mend_1) the partitions' output nets to the east strip so came out of
# the detailed route with up to 856 ps of slew, unseen by the round.
if {$eco_hybrid} {
  set changed_names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pin_list $net]} {
      lappend changed_names $name
    }
  }
  set names_file $::env(RESULTS_DIR)/6_eco_changed_nets.txt
  set handle [open $names_file w]
  puts $handle [join $changed_names \n]
  close $handle
  # ECO_DROP_CHANGED=0 reads the whole extraction, as the first round of run
  # record top_mend_1 (commit 7c6d204) did
  if {[info exists ::env(ECO_DROP_CHANGED)] && $::env(ECO_DROP_CHANGED) == 0} {
    set kept_spef $::env(RESULTS_DIR)/6_final.spef
    puts "eco: new nets estimated from placement, every other net extracted"
  } else {
    set kept_spef $::env(RESULTS_DIR)/6_eco_kept.spef
    puts [exec python3 flow/scripts/spef_drop.py $::env(RESULTS_DIR)/6_final.spef $kept_spef $names_file]
    puts "eco: [llength $changed_names] nets changed by the edits so far are estimated from placement"
  }
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
  }
  eco_report "new and changed nets estimated from placement, the others extracted"
}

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
# A net whose slow loads lie more than ECO_LONG_NET um from its driver gets a
# repeater halfway to them instead: on the routed top of run record
# top_route_4, BUFx16f drivers at the die's middle drove 110 um of wire to the
# west strip (45 to 55 fF), 330 to 396 ps of slew at the far pins, tree nets
# among them, and no stronger driver mends the wire's resistance.
set long_net [expr {[info exists ::env(ECO_LONG_NET)] && $::env(ECO_LONG_NET) ne "" ? $::env(ECO_LONG_NET) : 0}]
set long_nets [dict create]
set dbu [$block getDbUnitsPerMicron]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $pin_name]]
  if {$long_net > 0} {
    set sta_pin [get_pins -quiet $pin_name]
    set db_net "NULL"
    if {$sta_pin ne ""} {
      set db_net [[sta::sta_to_db_inst [$sta_pin instance]] findITerm [get_property $sta_pin lib_pin_name]]
      set db_net [expr {$db_net eq "NULL" ? "NULL" : [$db_net getNet]}]
    }
    set driver_xy ""
    foreach iterm [expr {$db_net eq "NULL" ? {} : [$db_net getITerms]}] {
      if {[$iterm isOutputSignal]} {
        set driver_xy [lrange [$iterm getAvgXY] 1 2]
      }
    }
    if {$driver_xy ne ""} {
      set far {}
      foreach iterm [$db_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          if {(abs($x - [lindex $driver_xy 0]) + abs($y - [lindex $driver_xy 1])) / double($dbu) > $long_net} {
            lappend far [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
          }
        }
      }
      # Tree nets are left to the tree's own step, which chooses them by the
      # leaves behind them (ECO_LONG_CLOCK_WINDOW, flow/gso_top/eco_level.tcl):
      # a repeater moves every leaf behind it by 30 to 50 ps
      set tree_net [expr {[string match clknet* [$db_net getName]] || [$db_net getSigType] eq "CLOCK"}]
      if {[llength $far] && $tree_net} {
        continue
      }
      if {[llength $far]} {
        dict set long_nets [$db_net getName] [list $driver_xy $far]
        continue
      }
    }
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set slow_drivers [get_full_name [get_cells -of_objects $driver]] [get_property $driver lib_pin_name]
  }
}
# With ECO_REPEATER_SITES=1 a repeater goes on one of the two L-shaped paths
# from the driver to its loads, as near halfway as it can stand clear of the
# partitions and register files; otherwise at the plain midpoint. The round of
# run record top_region_5 put its repeaters at the midpoint, most of them
# inside a partition, from where legalization took them up to 54 um aside,
# and their nets read -1411 ps on the global route against -1.7 ps on
# wire-load models.
set clear_sites [expr {[info exists ::env(ECO_REPEATER_SITES)] && $::env(ECO_REPEATER_SITES) == 1}]
set keepout_margin [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
      [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
  }
}
proc repeater_site {from to keepouts} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {!$::clear_sites} {
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  set width [expr {abs($x1 - $x0)}]
  set height [expr {abs($y1 - $y0)}]
  set length [expr {$width + $height}]
  set x_step [expr {$x1 >= $x0 ? 1 : -1}]
  set y_step [expr {$y1 >= $y0 ? 1 : -1}]
  foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
    set run [expr {$fraction * $length}]
    foreach first {x y} {
      if {$first eq "x"} {
        set along [expr {min($run, $width)}]
        set x [expr {$x0 + $x_step * $along}]
        set y [expr {$y0 + $y_step * ($run - $along)}]
      } else {
        set along [expr {min($run, $height)}]
        set x [expr {$x0 + $x_step * ($run - $along)}]
        set y [expr {$y0 + $y_step * $along}]
      }
      set clear 1
      foreach box $keepouts {
        lassign $box kx0 ky0 kx1 ky1
        if {$x > $kx0 && $x < $kx1 && $y > $ky0 && $y < $ky1} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $x $y]
      }
    }
  }
  return ""
}

set repeaters 0
set repeaters_skipped 0
dict for {net_name plan} $long_nets {
  lassign $plan driver_xy far
  set x [expr {([tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]]) / double([llength $far])}]
  set y [expr {([tcl::mathop::+ {*}[lmap load $far {lindex $load 2}]]) / double([llength $far])}]
  set site [repeater_site $driver_xy [list $x $y] $keepouts]
  if {$site eq ""} {
    puts "eco: slew, net $net_name: no clear site for a repeater"
    incr repeaters_skipped
    continue
  }
  set location [list [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
  # Tree nets get the tree's buffer, data nets a strong repeater
  set clock_net [expr {[string match clknet* $net_name] || [[$block findNet $net_name] getSigType] eq "CLOCK"}]
  set cell [expr {$clock_net ? "BUFx16f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_R"}]
  puts [format "eco: slew, %s net %s: %d loads beyond %s um, repeater %s at (%.1f, %.1f)" \
    [expr {$clock_net ? "tree" : "data"}] $net_name [llength $far] $long_net $cell {*}$location]
  insert_buffer -net $net_name -load_pins [lmap load $far {lindex $load 0}] -buffer_cell $cell -location $location \
    -buffer_name eco_repeater -net_name eco_repeater_net
  incr repeaters
}
puts "eco: $repeaters long nets given a repeater, $repeaters_skipped without a clear site"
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
  set site [repeater_site [list $driver_x $driver_y] [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] $keepouts]
  if {$site eq ""} {
    puts "eco: slew, $net_name from $driver_name: no clear site for a buffer"
    continue
  }
  set location [list [expr {[lindex $site 0] / double($dbu)}] [expr {[lindex $site 1] / double($dbu)}]]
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
# Tree nets whose farthest sink's clock arrives more than ECO_CLOCK_WIRE ps
# (SS) after the net's driver: their sinks are split in the same way, in
# groups of ECO_CLOCK_WIRE_SPAN um. On the partition of run record
# stream_mend_1 one slot gate's first tree net reached half its buffers 60 um
# away, 65.5 ps after its driver, and its 77 flops came 40 ps after every
# other flop (337.7 ps against 290 ps behind the pin). The next such net there
# had 31.7 ps.
set wire_nets [dict create]
if {[info exists ::env(ECO_CLOCK_WIRE)] && $::env(ECO_CLOCK_WIRE) ne ""} {
  proc eco_clock_arrival {name} {
    set found [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
    dict for {clock corners} $found {
      if {[dict exists $corners slow]} {
        return [expr {1e12 * [dict get $corners slow]}]
      }
    }
    return ""
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set from [eco_clock_arrival [$output getName]]
    if {$from eq ""} {
      continue
    }
    set wire 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set arrival [eco_clock_arrival [$iterm getName]]
        if {$arrival ne "" && $arrival - $from > $wire} {
          set wire [expr {$arrival - $from}]
        }
      }
    }
    if {$wire > $::env(ECO_CLOCK_WIRE)} {
      dict set wire_nets [$net getName] $wire
      if {![dict exists $slow_nets [$net getName]]} {
        dict set slow_nets [$net getName] 0.0
      }
      puts [format "eco: clock net %s reaches its farthest sink %.1f ps after its driver" [$net getName] $wire]
    }
  }
}
set wire_span [expr {round([expr {[info exists ::env(ECO_CLOCK_WIRE_SPAN)] && $::env(ECO_CLOCK_WIRE_SPAN) ne "" ?
  $::env(ECO_CLOCK_WIRE_SPAN) : $::env(ECO_CLOCK_SPAN)}] * [$block getDbUnitsPerMicron])}]
dict for {net_name slew} $slow_nets {
  set net [$block findNet $net_name]
  set span [expr {[dict exists $wire_nets $net_name] ? $wire_span : $clock_span}]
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
    if {[llength $group] && [lindex $sink 0] - [lindex $group 0 0] > $span} {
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
  if {$nearest_distance > $span} {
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
  puts [format "eco: clock net %s, %d sinks, sink slew %.1f ps, split into %d groups" [$net getName] [llength $sinks] $slew [llength $groups]]
  incr split_nets
}
puts "eco: $split_nets clock nets split with $clock_buffers buffers"

if {$chain_slack ne ""} {
  set rebuilt 0
  dict for {root_name root} $roots {
    # Found again by name, since the slew step may have resized the root's cell
    set root [[$block findInst [lindex $root 0]] findITerm [lindex $root 1]]
    # The fanout tree below the root, through repair buffers only
    set members {}
    set loads {}
    set frontier [list [$root getNet]]
    set ports 0
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      incr ports [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[eco_repair_buffer $inst]} {
          lappend members $inst
          lappend frontier [[$inst findITerm Y] getNet]
        } else {
          lassign [$iterm getAvgXY] found x y
          lappend loads [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $y]
        }
      }
    }
    # A tree that reaches a port keeps its buffers: the port's net would go.
    # So does one whose loads spread wider than ECO_CHAIN_MAX_SPAN um: in run
    # record top_eco_2 the core reset's 411 loads over the whole die, rebuilt,
    # read -348.5 ps behind 352 to 388 ps of slew.
    set load_span [expr {[llength $loads] ? [eco_load_span $loads] : 0.0}]
    if {[llength $members] < 3 || $ports > 0 || ![llength $loads] || ($chain_max_span > 0 && $load_span > $chain_max_span)} {
      puts [format "eco: chain at %s left alone: %d repair buffers, %d loads over %.1f um, %d ports" $root_name [llength $members] [llength $loads] $load_span $ports]
      continue
    }
    # Take the repair buffers out: each one's loads move to the root net
    set root_net [$root getNet]
    foreach inst $members {
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] != $inst} {
          $iterm disconnect
          $iterm connect $root_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
    set dbu [$block getDbUnitsPerMicron]
    set leaf_count [llength [eco_group_loads $loads 10 $chain_leaf_span]]
    eco_tree_level [$root_net getName] $loads 10 BUFx6f_ASAP7_75t_R $dbu $chain_leaf_span
    # A second level when the root drives more than eight leaf buffers, or
    # leaf buffers spread wider than three leaf spans
    set leaf_pins {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal] && [string match eco_fanout* [[$iterm getInst] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend leaf_pins [list "[[$iterm getInst] getName]/A" $x $y]
      }
    }
    if {$leaf_count > 8 || ($chain_leaf_span > 0 && [llength $leaf_pins] > 1 && [eco_load_span $leaf_pins] > 3 * $chain_leaf_span)} {
      set leaf_pins {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [string match eco_fanout* [[$iterm getInst] getName]]} {
          lassign [$iterm getAvgXY] found x y
          lappend leaf_pins [list "[[$iterm getInst] getName]/A" $x $y]
        }
      }
      eco_tree_level [$root_net getName] $leaf_pins 8 BUFx12f_ASAP7_75t_R $dbu [expr {3 * $chain_leaf_span}]
    }
    # The root's own driver (a register's QN, or a gate that setup repair
    # cloned) drives the top level through a strong buffer beside it when the
    # top level spreads wider than a leaf span: in run record top_eco_2,
    # u_order.reserve_valid's SDFHx1 drove eight leaf buffers over the die
    # (42.6 fF, 536 ps of slew).
    if {$chain_leaf_span > 0} {
      set top_pins {}
      foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend top_pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
      }
      lassign [$root getAvgXY] found root_x root_y
      if {[llength $top_pins] > 1 && [eco_load_span [concat $top_pins [list [list root $root_x $root_y]]]] > $chain_leaf_span} {
        insert_buffer -net [$root_net getName] -load_pins [lmap pin $top_pins {lindex $pin 0}] -buffer_cell BUFx12f_ASAP7_75t_R \
          -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] -buffer_name eco_fanout -net_name eco_fanout_net
      }
    }
    puts [format "eco: chain at %s: %d repair buffers taken out, %d loads over %.1f um in %d groups" $root_name [llength $members] [llength $loads] $load_span $leaf_count]
    incr rebuilt
  }
  puts "eco: $rebuilt buffer chains rebuilt as trees"
}

# ECO_SLEW_MARGIN (percent) repairs slew with that margin under the limit.
# The nets that the round changes are timed on wire-load estimates here, and
# routed and extracted only afterwards: run record top_region_2's round left
# 41 pins over the limit at SS, most of them behind repeaters that it had put
# in itself (worst 452 ps at wire19012/A).
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] && $::env(ECO_SLEW_MARGIN) ne "" ? $::env(ECO_SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin -verbose
# Setup repair with every move, buffer removal and pin swaps included: the
# nets whose pins they change are found by their pin lists after the edits.
# The routed top of run record top_route_4 missed setup by 127 ps behind
# chains of up to eleven slew buffers in series, which repair_design had
# strung along the loads of select and enable nets at global route, where the
# setup repair had stopped on GRT-0229.
# The incremental route inside repair_timing can stop on GRT-0229 (an edge
# usage of 65535, grt_level.tcl); the repair done up to there is kept.
set setup_skips [expr {[info exists ::env(ECO_SETUP_SKIP)] ? $::env(ECO_SETUP_SKIP) : ""}]
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$setup_skips -verbose} message]} {
  puts "eco: setup repair stopped: $message"
}
eco_report "after setup repair"
# Hold repair keeps the setup margin too: in run record top_eco_3 a delay cell
# (HB4xp67, 150 ps at SS) went in at u_order.write_pointer[0], whose other
# loads missed setup by 106.5 ps once routed and extracted
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose

# Repair slew again behind the new hold buffers. Their delay cells drive
# several loads with slow edges: after the second regional round on run record
# top_region_2's database, hold19230 (HB, five D pins) read 528 ps of slew
# once routed, and repair_design had run before it was put in. On the
# partition's second round of run record stream_mend_1 this repair stopped on
# RSZ-0074 (no global-route tree for a net that the first round had routed
# again); the repair made up to there is kept and the round goes on.
if {[catch {repair_design -slew_margin $slew_margin -verbose} message]} {
  puts "eco: slew repair after hold repair stopped: $message"
}
eco_report "after hold repair and slew repair"

# Mend what hold repair leaves (RSZ-0064) with a delay cell in front of each
# missing endpoint, as the first round left scan_in[0] to a scan input at -0.9 ps.
# Output ports are left as they are, and so are endpoints with less than
# ECO_HOLD_CELL_SETUP ps of setup slack (default 60), which the delay cell
# would make miss setup: on run record stream_mend_2 hold repair left the
# stream outputs at -21 ps of hold at FF with 5 ps of setup at SS.
set hold_cell_setup [expr {[info exists ::env(ECO_HOLD_CELL_SETUP)] && $::env(ECO_HOLD_CELL_SETUP) ne "" ? $::env(ECO_HOLD_CELL_SETUP) : 60}]
for {set pass 0} {$pass < 3} {incr pass} {
  set missing [sta::endpoint_violation_count min]
  if {$missing == 0} {
    break
  }
  set mended 0
  set left 0
  foreach path [find_timing_paths -path_delay min -group_path_count $missing -slack_max 0.0] {
    set pin [get_full_name [get_property $path endpoint]]
    if {![llength [get_pins -quiet $pin]] || [get_property [get_pins $pin] slack_max] < $hold_cell_setup} {
      incr left
      continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    set dbu [$block getDbUnitsPerMicron]
    set location [lmap c [[sta::sta_to_db_inst [[get_pins $pin] instance]] getLocation] {expr {double($c) / $dbu}}]
    insert_buffer -net $net -load_pins [list $pin] -buffer_cell HB1xp67_ASAP7_75t_R -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr mended
  }
  puts "eco: pass $pass, $mended hold endpoints given a delay cell, $left left without"
  if {$mended == 0} {
    break
  }
}

# Legalize the new and resized cells around the locked rest, and destroy the
# wires of every signal net on a new or resized cell and on each cell that
# abuts one. In the first round (run record stream_route_1) the router stopped
# on DRT-1231 at a pin of an untouched register beside new hold buffers, whose
# access points the neighbours had taken.
proc legalize_and_release {masters net_pins} {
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
  set rewired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} {
      continue
    }
    if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [net_pin_list $net]} {
      dict set changed [$net getName] $net
      incr rewired
    }
  }
  puts "eco: $rewired further nets with new or changed pins"
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wires of [dict size $changed] nets on [llength $new_boxes] new or resized cells and their neighbours destroyed"
}
legalize_and_release $masters $net_pins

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
if {$eco_hybrid} {
  eco_report "after repair, extracted parasitics and placement estimates for the changed nets"
  pin_access
  global_route {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : "-congestion_iterations 30 -congestion_report_iter_step 5 -verbose"}]
} else {
  global_route -end_incremental
  eco_report "after repair, extracted parasitics and wire-load models for the changed nets"
}

# Judge the round on its global route
estimate_parasitics -global_routing
eco_report "on global-route parasitics"

# With ECO_GRT_REPAIR=1, repair slew, setup and hold once more on the global
# route's parasitics and route the nets that this changes. The regions4 round
# with repeaters on clear sites read -1.7 ps of setup on wire-load models but
# -19.1 ps, -29.1 ps of hold and 265 slew pins up to 1030 ps on its global
# route (run record top_region_5).
if {[info exists ::env(ECO_GRT_REPAIR)] && $::env(ECO_GRT_REPAIR) == 1} {
  global_route -start_incremental
  # A net whose global route misses a pin stops the repair (RSZ-0074); what
  # was repaired up to there is kept
  if {[catch {
    repair_design -slew_margin $slew_margin -verbose
    if {[catch {repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 {*}$setup_skips -verbose} message]} {
      puts "eco: setup repair on the global route stopped: $message"
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    repair_design -slew_margin $slew_margin -verbose
  } message]} {
    puts "eco: repair on the global route stopped: $message"
  }
  legalize_and_release $masters $net_pins
  global_route -end_incremental
  estimate_parasitics -global_routing
  eco_report "after repair on global-route parasitics"
}
set grt_setup [worst_slack -max]

# Save the round before detailed routing, which eco_route.tcl runs
write_db $::env(RESULTS_DIR)/6_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_grt.sdc

# Stop ahead of the detailed route when the global route reads far worse than
# the wire-load models did
if {[info exists ::env(ECO_GRT_MIN_SETUP)] && $::env(ECO_GRT_MIN_SETUP) ne ""} {
  if {$grt_setup < $::env(ECO_GRT_MIN_SETUP)} {
    utl::error FLW 34 [format "ECO round: setup %.1f ps on the global route, below %s ps" $grt_setup $::env(ECO_GRT_MIN_SETUP)]
  }
}
