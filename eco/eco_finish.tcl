source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_eco_route.odb 5_5_eco_route.sdc
set_propagated_clock [all_clocks]

# antennas
set rounds 0
while { [check_antennas] && $rounds < 4 } {
  repair_antennas
  log_cmd detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set drc [llength [regexp -all -inline -line {^violation type} [exec cat $::env(REPORTS_DIR)/5_5_eco_drc.rpt]]]
utl::info FLW 829 "routing violations $drc, antenna repair rounds $rounds"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
