# Partition abstract and timing views
# VIEW is lef, or the one corner that this session loaded (slow or fast).
set block_name $::env(DESIGN_NAME)
set view $::env(VIEW)
set target [file normalize $::env(VIEW_DIR)]
file mkdir $target
read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Abstract
# Obstruct every layer that the partition uses, then open M6 over the top's
# band and over the supply straps below it. The straps are the pins that the
# top grid joins, and those in the band's gaps stand there as pins only.
if {$view eq "lef"} {
  set spacing 0.032
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend bands [$box yMin]
    }
  }
  if {![llength $bands]} {
    error "Views: no M6 band found"
  }
  set band_bottom [tcl::mathfunc::min {*}$bands]
  set straps {}
  foreach net {VDD VSS} {
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6" && [$box yMax] <= $band_bottom} {
            lappend straps [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
  set straps [lsort -integer -index 0 [lsort -unique $straps]]
  set die [$block getDieArea]
  set gap [expr {round($spacing * $dbu)}]
  set rects {}
  set bottom [$die yMin]
  foreach strap [concat $straps [list [list $band_bottom $band_bottom]]] {
    set top [expr {[lindex $strap 0] - $gap}]
    if {[lindex $strap 0] == $band_bottom} {
      set top $band_bottom
    }
    if {$top - $bottom >= 2 * $gap} {
      lappend rects [format "     RECT  %.4f %.4f %.4f %.4f ;" [expr {double([$die xMin]) / $dbu}] \
        [expr {double($bottom) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($top) / $dbu}]]
    }
    set bottom [expr {[lindex $strap 1] + $gap}]
  }

  set scratch [file join $target $block_name.lef.tmp]
  write_abstract_lef -bloat_occupied_layers $scratch
  set handle [open $scratch]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  set obstructions [string range $text $start end]
  set count [regsub {(\n\s*LAYER M6 ;\n)\s*RECT[^\n]*\n} $obstructions "\\1[join $rects \n]\n" obstructions]
  if {$start < 0 || $count != 1} {
    error "Views: no M6 obstruction in the abstract"
  }
  set text "[string range $text 0 [expr {$start - 1}]]$obstructions"
  set handle [open $scratch w]
  puts -nonewline $handle $text
  close $handle
  file rename -force $scratch [file join $target $block_name.lef]
  puts [format "Views: %s.lef, M6 obstructed below %.3f um in %d pieces around %d supply straps" \
    $block_name [expr {double($band_bottom) / $dbu}] [llength $rects] [llength $straps]]
  exit
}

# Timing model of one corner
# The SDC is read with TIMING_VIEW set, so that no driving cell on the clock
# port is counted into the arcs.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::env(TIMING_VIEW) 1
read_sdc flow/gso_stream/flow.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$::env(VIEW_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
set scratch [file join $target ${block_name}_$view.lib.tmp]
write_timing_model -library_name ${block_name}_$view -cell_name $block_name $scratch
file rename -force $scratch [file join $target ${block_name}_$view.lib]
puts "Views: ${block_name}_$view.lib from $::env(VIEW_DB), corner $view"
