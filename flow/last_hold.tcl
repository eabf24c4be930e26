# Last round of a routed chip: hold repair in one mode (OC_MODE, its SDC
# OC_MODE_SDC) at the flow's two corners, on the database of the round's
# first session (flow/last_repair.tcl), with the extraction of the chip that
# the round starts from. The first session repairs func hold at the slow
# corner alone; this one finds the fast corner's misses (the frozen chip of
# run route-6 missed func hold by 0.004 ns at fast at window A tag flops,
# and a trial of the first session alone left 0.003 ns there) and those of
# the test modes: the ECO chip of run eco-5 missed shift and capture hold by
# 0.071 ns at slow at one scan link inside window A
# (u_merge/look_stamp_a[16] to u_window_a/tags[423] SCD), since the round
# repaired func alone.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_5_held.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(OC_MODE_SDC)
set_propagated_clock [all_clocks]
if { $::env(OC_MODE) eq "func" } {
  # With two corners in one session, the forwarded vid_clk's latency mixes
  # them, so the video outputs read misses that sign-off, one corner at a
  # time, does not see; their timing is the video delay's (flow/clock_video.tcl).
  set_false_path -hold -to [get_ports vid_*]
} else {
  # The scan-in links from the receive pins keep the delay that the routed
  # repair round gave them (flow/route_hold_mode.tcl): a cell more for a few
  # picoseconds costs a link 0.75 ns of its func bound at slow (run route-5).
  set_false_path -hold -from [all_inputs] -to [get_pins */SCD]
  # D inputs are repaired too. Their setup binds in func, which this session,
  # timed against the tester's 40 ns, cannot judge; the misses that the
  # earlier rounds leave here are crossings that the test modes time as one
  # domain (receive A's FIFO store to its read register, -0.018 ns at fast in
  # a trial), whose func bound is a 9.708 ns maximum delay, and sign-off's
  # func setup shows whether a repair here cost any.
}

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner [sta::scenes] {
  set spef $::env(RESULTS_DIR)/parasitics/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

puts "hold before repair in $::env(OC_MODE)"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
if { $::env(OC_MODE) eq "capture" } {
  source [file join [file dirname [info script]] reset_bypass.tcl]
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.1 -verbose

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
