# The repair runs on the base chip, and on the ECO chip (REPAIR_FROM = eco).
source $::env(SCRIPTS_DIR)/load.tcl
set from base
if { [info exists ::env(REPAIR_FROM)] } {
  set from $::env(REPAIR_FROM)
}
set from_sdc [expr { $from eq "base" ? "6_final.sdc" : "6_1_fill.sdc" }]
load_design ../$from/6_final.odb ../$from/$from_sdc
set_propagated_clock [all_clocks]

# On a chip that was repaired before, the flow's constraints, which leave
# test_mode free, show paths from rst_n through the reset bypass muxes (whose
# removal delay the capture round added) 3.4 ns short of setup, although
# func never times them (685 such endpoints on route-4's chip, run route-5).
# There the repair takes func's case analysis. It also leaves the scan-in
# links from the receive pins to the test modes, since their setup repair
# would strip the delay that shift hold put there and the next shift round
# puts back. On the base chip both cost the links 0.15 ns of func setup
# (run route-5), so the first round keeps the flow's constraints.
if { $from ne "base" } {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -setup -from [all_inputs] -to [get_pins */SCD]
}
set block [ord::get_db_block]

# Fillers go before the parasitics are read. Removed after, they left the
# estimator in a state that repair_design refuses (EST-0104).
remove_fillers

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# extracted parasitics, one file a corner, over a placement estimate
# Without the estimate the resizer gives the nets it creates no wires at all
# (EST-0027), and on route-1's database it then drove 200 fF routes from
# sg13g2_buf_1 and missed setup by 6.65 ns. With it, each new or changed net
# is estimated from flow/layer_rc.tcl and the rest keep their extraction. The
# files hold hierarchical names with slashes, so the divider that each file
# declares is used while it is read.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    set spef $::env(RESULTS_DIR)/parasitics/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    utl::info FLW 865 "extraction read for corner $corner: $spef"
    sta::set_path_divider /
  }
}
read_parasitics

report_check_types -max_slew -max_capacitance -violators -format end
report_worst_slack -max
report_worst_slack -min
report_tns

# forwarded video clock, which the tree stage has matched already unless
# the chip was built before that step
source [file join [file dirname [info script]] clock_video.tcl]

# On the base chip, before the repairs see the tree: the receive strip's
# core_clk buffers at the size that their load needs (flow/clock_strip.tcl,
# whose replace_cell the estimator does not follow, so the parasitics are
# read again after it), then the core_clk tails toward the mean
# (flow/clock_trim.tcl). The ECO chip keeps the frozen chip's tree.
if { $from eq "base" } {
  source [file join [file dirname [info script]] clock_strip.tcl]
  read_parasitics
  source [file join [file dirname [info script]] clock_trim.tcl]
}

# The routed nets are judged by their extraction, so no wire limit is set.
# The margins of runs/rc-1.rst stay for the nets that the repair creates.
set_dont_use $::env(DONT_USE_CELLS)
log_cmd repair_design -slew_margin 20 -cap_margin 20
log_cmd repair_timing -setup -verbose -max_passes 20
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# The delay cells are made smaller only after the repairs, since a resized
# cell on an extracted net leaves the estimator inconsistent (EST-0104).
source [file join [file dirname [info script]] route_video_clock.tcl]

# placement of new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $routed $name] || [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  if { [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells and connections as routed, for the reroute after the test modes
set snapshot [open $::env(RESULTS_DIR)/routed_cells.tcl w]
puts $snapshot [list set routed $routed]
puts $snapshot [list set pins $pins]
close $snapshot

orfs_write_db $::env(RESULTS_DIR)/5_4_repaired.odb
