# Register-file clock gates before the tree
#
# Each register file's read and write clock comes from its own clock gate,
# which synthesis maps to ICGx1. Routed (run record stream_route_1), the gate
# in front of u_queue[1]/u_lo's read clock, placed 18 um from the file's clock
# pin, drove it with a 452 ps slew at SS, over the 320 ps limit, and the other
# gates ran up to it. Each gate that drives a register file's clock pin is made
# an ICGx4 and set beside the pin it drives, then the rows are legalized.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
if {$strong == "NULL"} {
  utl::error FLW 40 "ICGx4_ASAP7_75t_R not found"
}
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      utl::error FLW 41 "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    $inst swapMaster $strong
    # Just east of the pin, which faces the channel, on the pin's row height
    $inst setLocation [expr {$pin_x + round(0.5 * $dbu)}] [expr {$pin_y - round(0.1 * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
    break
  }
}
if {$moved != 16} {
  utl::error FLW 42 "expected 16 register-file clock gates, found $moved"
}
puts "pre_cts: $moved register-file clock gates made ICGx4 and set beside their clock pins"
detailed_placement
check_placement -verbose
