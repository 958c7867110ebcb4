# ECO round: detailed route, fill and write-out
#
# Reads the round saved by eco.tcl. Pins listed one a line in
# ECO_REROUTE_PINS_FILE, which an earlier attempt found without an access
# point (DRT-1231), have their nets' wires destroyed and routed again from new
# guides.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set block [ord::get_db_block]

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
