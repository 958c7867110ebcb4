# Top power grid

source $::env(FLOW_TOP_DIR)/geometry.tcl

# Connect every supply pin, partitions and SRAMs included
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the strip and channel straps out of the partitions' M6 bands, which
# carry the top's east-bound nets. The obstructions are removed again after the
# grid is built (power_sources.tcl), so that the router may use the bands.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set master [[ord::get_db] findMaster gso_stream]
set obstructed_top 0
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] == "M6"} {
    set obstructed_top [expr {max($obstructed_top, [$obstruction yMax])}]
  }
}
set band_height [expr {[$master getHeight] - $obstructed_top}]
foreach inst [$block getInsts] {
  if {[$inst getMaster] != $master} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] == "MX"} {
    set band_bottom [$box yMin]
  } else {
    set band_bottom [expr {[$box yMax] - $band_height}]
  }
  odb::dbObstruction_create $block $m6 [$box xMin] $band_bottom [$box xMax] [expr {$band_bottom + $band_height}]
}
puts "pdn: M6 bands of [format %.3f [expr {double($band_height) / [$block getDbUnitsPerMicron]}]] um kept free of straps"

# Build the cell rails and the strip and channel straps. M5 stands every 2.7 um,
# as in the partition: the rails reach M5 through single-cut V1 to V4 stacks,
# and at 5.4 um the stacks beside the strips' clock buffers carried a third of
# the top's worst drop (run record top_route_3).
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Keep M7 sparse, since it carries the top's vertical signals over the partitions
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0

# Build the M8 and M9 mesh that the bumps feed. M8 and M9 carry no signal, so
# each rail takes a third of each layer: 2.0 um straps (M8's maximum width) at
# a 6.0 um pitch, 1.0 um apart as the spacing table asks of wide parallel
# straps. At 1.6 um every 10.8 um (15% a rail) the bump meshes spread the
# current over about 2.7 ohm a square each (run record top_route_3 dropped 4.24%).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Space the cuts above M6, because the default via arrays break the deck's V6 to V8 spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Drop the M7 straps onto the partitions' M6 supply pins
define_pdn_grid -name partition -macro -cells gso_stream -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.08 0.08}

# Join the SRAMs' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
