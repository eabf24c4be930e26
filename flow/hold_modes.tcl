# Hold repair in one test mode, after the tree. The flow's own constraints
# keep test_mode free, and the tester's 0 ns minimum input delay against the
# core_clk tree in shift and capture is seen only with that mode's own
# constraints, so each mode is repaired in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(OC_MODE_SDC)
if { [env_var_exists_and_non_empty LAYER_PARASITICS_FILE] } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

puts "hold before repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "hold after repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
