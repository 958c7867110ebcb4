# Register-file clock gates before the tree
#
# Each register file's read and write clock comes from its own clock gate,
# which synthesis maps to ICGx1. Routed (run record stream_route_1), the gate
# in front of a partition register file's read clock, placed 18 um from the
# file's clock pin, drove it with a 452 ps slew at SS, over the 320 ps limit.
# size_regfile_gates makes each gate that drives a register file's clock pin an
# ICGx4 and sets it just outside the file's edge beside the pin it drives, on
# the pin's row height; the caller legalizes the rows. It stops unless it finds
# the expected number of gates.
proc size_regfile_gates {expected} {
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
      set file [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$file getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        utl::error FLW 41 "no location for [$file getName]/[[$iterm getMTerm] getName]"
      }
      $inst swapMaster $strong
      set box [$file getBBox]
      if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {$pin_x + round(0.5 * $dbu)}]
      } else {
        set x [expr {$pin_x - round(0.5 * $dbu) - [$strong getWidth]}]
      }
      $inst setLocation $x [expr {$pin_y - round(0.1 * $dbu)}]
      $inst setPlacementStatus PLACED
      incr moved
      break
    }
  }
  if {$moved != $expected} {
    utl::error FLW 42 "expected $expected register-file clock gates, found $moved"
  }
  puts "regfile_gates: $moved register-file clock gates made ICGx4 and set beside their clock pins"
}
