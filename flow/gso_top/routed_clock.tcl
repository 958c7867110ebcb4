# Clock arrivals of the routed top

set stage [expr {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) != "" ? $::env(ROUTED_STAGE) : "6_final"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
source /opt/signoff/sdc.tcl
source $::env(FLOW_TOP_DIR)/clock_arrivals.tcl

# Read the extraction, or extract the detailed route where the final report has not yet run
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Write the extraction and read it back, since the timer does not take it otherwise
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
}
set ::clock_tree_built 1
uplevel #0 [list source $::env(TOP_SDC_FILE)]
set_propagated_clock [all_clocks]
set ::partition_latency $::env(PARTITION_CLOCK_LATENCY)
set ::partition_latency_fast $::env(PARTITION_CLOCK_LATENCY_FAST)

# Report the top sinks, port registers, partition pins and each root's sinks
set block [ord::get_db_block]
set ::partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_stream* [$inst getName]]} {
    lappend ::partition_pins "[$inst getName]/core_clk"
  }
}
collect_top_sinks
collect_leaves
report_clock routed
if {$::env(TOP_CLOCK_TREE) == "regions"} {
  report_regions routed
  if {[[ord::get_db_block] findInst clk_ring_top] != "NULL"} {
    report_ring routed
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
