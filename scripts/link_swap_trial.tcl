# Trial of a delay-cell swap on a scan-in link of a routed chip, read with
# sign-off's extraction, one corner in a session (run link-3). Environment:
# ODB_FILE (the chip), SPEF_FILE (sign-off's extraction of the corner),
# TRIAL_CORNER (slow or fast), TRIAL_MODE (func, shift or capture),
# TRIAL_PIN (the link's scan input) and TRIAL_CELL (the delay cell to swap),
# TRIAL_MASTERS (the masters to try, in order). It prints the link's setup
# and hold slack before and after each swap; it changes no file.
set corner $::env(TRIAL_CORNER)
set mode $::env(TRIAL_MODE)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib}
}
foreach file [dict get $views $corner] {
  read_liberty $kit/$file
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc constraints/oystercatcher_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
set pin [get_pins $::env(TRIAL_PIN)]
if {[llength $pin] != 1} {
  puts "LINK_TRIAL FAIL: no pin $::env(TRIAL_PIN)"
  exit 1
}
proc slack_of {args} {
  set path [lindex [find_timing_paths {*}$args -group_path_count 1] 0]
  if {$path eq ""} {
    return "untimed"
  }
  return [format "%.4f" [get_property $path slack]]
}
proc show {tag} {
  global pin mode corner
  puts "$tag $mode $corner: link setup [slack_of -path_delay max -through $pin] hold [slack_of -path_delay min -through $pin]"
}
show before
foreach master $::env(TRIAL_MASTERS) {
  replace_cell [get_cells $::env(TRIAL_CELL)] $master
  show $master
}
