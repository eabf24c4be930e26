# Spread of the core_clk register clock arrivals on a routed chip at the
# slow corner, with the SPEF beside the database and no derate, as
# scripts/clock_report.tcl reads them: percentiles, and the earliest and
# latest registers with their leaf nets. A report with no verdict.
#   ODB_FILE=.../6_final.odb openroad -exit -no_init scripts/clock_spread.tcl
if {![info exists ::env(ODB_FILE)] || ![file readable $::env(ODB_FILE)]} {
  puts "CLOCK_SPREAD FAIL: ODB_FILE is not set or not readable"
  exit 1
}
set odb_file $::env(ODB_FILE)
set spef_file [file rootname $odb_file].spef
if {![file readable $spef_file]} {
  puts "CLOCK_SPREAD FAIL: no $spef_file"
  exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach file {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib} {
  read_liberty $kit/$file
}
read_db $odb_file
read_sdc constraints/oystercatcher_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $spef_file

set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[lmap clock [get_property $pin clocks] {get_name $clock}] ne "core_clk"} {
    continue
  }
  lappend rows [list [get_property $pin arrival_max_rise] [$inst getName] [[$iterm getNet] getName]]
}
if {[llength $rows] == 0} {
  puts "CLOCK_SPREAD FAIL: no core_clk register"
  exit 1
}
set rows [lsort -real -index 0 $rows]
set count [llength $rows]
set sum 0.0
foreach row $rows {
  set sum [expr {$sum + [lindex $row 0]}]
}
puts [format "core_clk registers %d, mean %.3f ns, skew %.3f ns" $count [expr {$sum / $count}] \
  [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]]
foreach share {0 1 5 50 95 99 100} {
  set index [expr {min($count - 1, int($share / 100.0 * $count))}]
  puts [format "  %3d%%  %.3f ns" $share [lindex $rows $index 0]]
}
puts "earliest:"
foreach row [lrange $rows 0 9] {
  puts [format "  %.3f %s (%s)" {*}$row]
}
puts "latest:"
foreach row [lrange $rows end-9 end] {
  puts [format "  %.3f %s (%s)" {*}$row]
}
