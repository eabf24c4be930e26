# setup at slow and hold at fast, in every sign-off mode, with placement
# parasitics and ideal clocks
set odb_file build/flow/results/ihp-sg13g2/oystercatcher/base/3_place.odb
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libs {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
define_corners slow fast
foreach {corner files} $libs {
  foreach file $files {
    read_liberty -corner $corner $kit/$file
  }
}
read_db $odb_file
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set mode $::env(MODE)
read_sdc constraints/oystercatcher_$mode.sdc
estimate_parasitics -placement

report_checks -path_delay max -corner slow -digits 3 -fields {fanout slew}
report_checks -path_delay min -corner fast -digits 3
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
puts [format "PLACED %s setup_wns_ns %.3f setup_tns_ns %.1f hold_wns_ns %.3f" $mode $setup $tns $hold]
