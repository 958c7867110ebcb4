# ECO round: detailed route, fill and write-out
#
# Reads the round saved by eco.tcl. Pins listed one a line in
# ECO_REROUTE_PINS_FILE, which an earlier attempt found without an access
# point (DRT-1231), have their nets' wires destroyed and routed again from new
# guides.
#
# With ECO_ROUTE_FRESH=1 the wires of every signal net are taken out first and
# the whole design is routed from the global route's guides, which the round
# keeps for every net. A route that keeps the unchanged nets' wires re-routes
# nearly every worker anyway (run record top_region_4: its first iteration
# took 29 min and left 34,096 violations, against 16.6 min and 13,044 for the
# first route of the same build), and in its third iteration it stopped on
# DRT-1231 three times, each time at a pin of a cell that had neither moved
# nor changed but whose nets kept their wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set block [ord::get_db_block]

if {[info exists ::env(ECO_ROUTE_FRESH)] && $::env(ECO_ROUTE_FRESH) == 1} {
  set taken 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
    set wire [$net getWire]
    if {$wire != "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
      incr taken
    }
  }
  if {$unguided} {
    utl::error FLW 33 "ECO route: $unguided signal nets have no global route guides"
  }
  puts "eco_route: wires of $taken nets taken out, every signal net routed from its guides"
}

set pins {}
if {[info exists ::env(ECO_REROUTE_PINS_FILE)] && [file exists $::env(ECO_REROUTE_PINS_FILE)]} {
  set handle [open $::env(ECO_REROUTE_PINS_FILE)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} {
      lappend pins [string trim $line]
    }
  }
  close $handle
}
if {[llength $pins]} {
  global_route -start_incremental
  foreach pin $pins {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst == "NULL"} {
      utl::error FLW 32 "ECO pin $pin: instance not found"
    }
    # Route the pin's net and every net of the cell again
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        set wire [$net getWire]
        if {$wire != "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    puts "eco_route: nets of [$inst getName] routed again for $pin"
  }
  global_route -end_incremental
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 31 "ECO: the design has unrouted nets"
}

# Fill, name the port drivers plainly and write the round
filler_placement $::env(FILL_CELLS)
source flow/scripts/rename_drivers.tcl
rename_port_drivers $block
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
