# Take the brackets out of the names of the scan-out port buffers
#
# scan.tcl named the buffer that it puts in front of a tied scan-out port
# after the port, as scan_out[N]_driver. In the SPEF of the routed partition
# that instance name came out escaped (scan_out\[0\]_driver), which matches
# no instance, so sign-off found four nets without full parasitics and its
# power run stopped. scan.tcl now names them scan_out_N_driver; this script
# renames the buffers and their input nets in a database made before that.
# It changes no geometry.
proc rename_port_drivers {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*)\[([0-9]+)\]_driver$} $name -> port bit]} {
      set new "${port}_${bit}_driver"
      if {[$block findInst $new] != "NULL"} {
        utl::error FLW 40 "cannot rename $name: $new exists"
      }
      $inst rename $new
      incr renamed
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(.*)\[([0-9]+)\]_driver$} $name -> port bit]} {
      set new "${port}_${bit}_driver"
      if {[$block findNet $new] != "NULL"} {
        utl::error FLW 41 "cannot rename net $name: $new exists"
      }
      $net rename $new
      incr renamed
    }
  }
  puts "rename_drivers: $renamed instances and nets renamed"
}
# Give a net that has an instance's name a name of its own. insert_buffer
# made a delay buffer clk_delay<N> and, elsewhere, a net clk_delay<N>, and
# gave the partition trunk's split buffer and its output net one name; in
# Verilog a cell and a wire cannot share a name, so Yosys refused the top's
# final netlist. post_cts.tcl now names them apart; this renames the nets of
# a database made before that. It changes no geometry.
proc rename_net_clashes {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] == "NULL"} {
      continue
    }
    set new "${name}_net"
    if {[$block findNet $new] != "NULL"} {
      utl::error FLW 42 "cannot rename net $name: $new exists"
    }
    $net rename $new
    incr renamed
  }
  puts "rename_drivers: $renamed nets with an instance's name renamed"
}
if {[info exists ::env(RENAME_DB)]} {
  read_db $::env(RENAME_DB)
  rename_port_drivers [ord::get_db_block]
  rename_net_clashes [ord::get_db_block]
  write_db $::env(RENAME_OUT)
}
