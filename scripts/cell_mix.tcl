# Hold buffers, threshold-voltage mix and utilization

# Take the limits from the environment, the specification's by default
set odb_file $::env(ODB)
set hold_limit [expr {[info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0}]
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 35.0}]

puts "cell_mix: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count standard cells by kind
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set lvt_count 0
set rvt_count 0
set macro_area 0.0
set fixed_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set type [$master getType]
  set name [$master getName]

  # Leave fill, decap and taps out of the logic count, but not out of utilization
  if {[string match "CORE_SPACER" $type] || [string match "CORE_WELLTAP" $type] || [string match "*FILLER*" $name] || [string match "DECAP*" $name] || [string match "TAPCELL*" $name]} {
    # Filler and decap fill the rows after routing and count in no utilization
    if {[string match "*FILLER*" $name] || [string match "DECAP*" $name] || [string match "CORE_SPACER" $type]} {
      set fill_area [expr {$fill_area + $area}]
    } else {
      set fixed_area [expr {$fixed_area + $area}]
    }
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match "*_SL" $name]} {
    incr slvt_count
  } elseif {[string match "*_L" $name]} {
    incr lvt_count
  } else {
    incr rvt_count
  }

  # Hold buffers are the resizer's, named hold<N>, inside a module too
  # (module/hold<N> with a hierarchical netlist), and the delay cells that
  # the ECO round puts in front of the endpoints that hold repair leaves
  # (eco_hold<N>, flow/scripts/eco.tcl)
  if {[regexp {(^|/)(eco_)?hold[0-9]+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# Core utilization
set core [$block getCoreArea]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $fixed_area + $macro_area) / $core_area}]

if {$cell_count == 0} {
  puts "cell_mix: FAIL no standard cells in $odb_file"
  exit 1
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]

puts [format "cell_mix: standard cells %d, area %.1f um2 (taps %.1f um2 and fill %.1f um2 apart)" $cell_count $cell_area $fixed_area $fill_area]
puts [format "cell_mix: LVT %d, RVT %d, SLVT %d (%.1f%% of cells, limit %.1f%%)" $lvt_count $rvt_count $slvt_count $slvt_pct $slvt_limit]
puts [format "cell_mix: hold buffers %d, area %.1f um2 (%.2f%% of standard-cell area, limit %.1f%%)" $hold_count $hold_area $hold_pct $hold_limit]
puts [format "cell_mix: core %.1f um2, macros %.1f um2, utilization %.1f%%" $core_area $macro_area $utilization]

set failed 0
if {$hold_pct >= $hold_limit} {
  puts "cell_mix: FAIL hold buffers over the limit"
  set failed 1
}
if {$slvt_pct > $slvt_limit} {
  puts "cell_mix: FAIL SLVT share over the limit"
  set failed 1
}
if {[info exists ::env(UTIL_MIN_PCT)] && $utilization < $::env(UTIL_MIN_PCT)} {
  puts "cell_mix: FAIL utilization under $::env(UTIL_MIN_PCT)%"
  set failed 1
}
if {[info exists ::env(UTIL_MAX_PCT)] && $utilization > $::env(UTIL_MAX_PCT)} {
  puts "cell_mix: FAIL utilization over $::env(UTIL_MAX_PCT)%"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "cell_mix: PASS"
