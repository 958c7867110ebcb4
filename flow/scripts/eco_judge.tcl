# ECO round on its global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_grt.odb 6_eco_grt.sdc
set_propagated_clock [all_clocks]

# Parasitics of every net from the round's guides
estimate_parasitics -global_routing
puts "eco_judge: the round on global-route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
