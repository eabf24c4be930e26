# func setup at the slow corner of a placed or routed ECO database, with the
# built clock tree propagated and every net estimated from its placement by
# the flow's layer figures (flow/layer_rc.tcl), so that an ECO placement and
# the frozen chip read alike, or with the flow's extraction (SPEF_FILE, its
# capacitance scaled for the corner). Run from the project's root:
#   ODB_FILE=... [SPEF_FILE=...] openroad -exit -no_init eco/eco_func_timing.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set flow_home /opt/orfs/flow
if { [info exists ::env(FLOW_HOME)] } {
  set flow_home $::env(FLOW_HOME)
}
define_corners slow
read_liberty $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file {sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
              sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
              sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib} {
  read_liberty $kit/$file
}
read_db $::env(ODB_FILE)
read_sdc constraints/oystercatcher_func.sdc
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
if { [info exists ::env(SPEF_FILE)] } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF_FILE)] 1]
  read_spef $::env(SPEF_FILE)
  sta::set_path_divider /
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 15 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 3 -fields {fanout cap slew}
