# Hold repair of the routed chip in one test mode, in a session of its own as
# after the tree, since the flow's constraints leave test_mode free.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_held.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OC_MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] read_extraction.tcl]
read_round_extraction

puts "hold before repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# A round on a chip that was repaired before leaves the scan-in links from
# the receive pins as they are. Each delay cell there costs func setup
# 0.75 ns at slow, and a second round that topped one up for a few
# picoseconds of margin took the links from -0.742 to -1.515 ns (run route-5).
if { [info exists ::env(REPAIR_FROM)] && $::env(REPAIR_FROM) ne "base" } {
  set_false_path -hold -from [all_inputs] -to [get_pins */SCD]
}

set_dont_use $::env(DONT_USE_CELLS)
if { $::env(OC_MODE) eq "capture" } {
  source [file join [file dirname [info script]] reset_bypass.tcl]
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# placement of the new cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

puts "hold after repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/5_5_held.odb
