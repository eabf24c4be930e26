set results build/flow/results/ihp-sg13g2/oystercatcher/base
set odb_file $results/6_final.odb
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
}
set spef_file [file rootname $odb_file].spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}
set sdc_file constraints/oystercatcher_capture.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# setup and hold at slow, hold at fast, one session each
if {![info exists ::env(CAPTURE_CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    set ::env(CAPTURE_CORNER) $corner
    if {[catch {exec timeout 3600 openroad -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  puts [expr {[llength $failed] ? "CAPTURE_TIMING FAIL" : "CAPTURE_TIMING PASS"}]
  exit [expr {[llength $failed] ? 1 : 0}]
}

set corner $::env(CAPTURE_CORNER)
foreach file [list $odb_file $sdc_file] {
  if {![file readable $file]} {
    puts "FAIL $corner: cannot read $file"
    exit 1
  }
}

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
read_db $odb_file

# A database from before the clock tree is timed with ideal clocks.
set ::clock_tree_built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $sdc_file

if {[file readable $spef_file]} {
  read_spef $spef_file
  puts "parasitics: $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no $spef_file"
}
puts "clocks: [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree in the database"}]"

set checks [dict get {slow {max min} fast {min}} $corner]
set failures 0
foreach check $checks {
  set label [dict get {max setup min hold} $check]
  report_checks -path_delay $check -digits 3 -fields {slew capacitance fanout}
  report_checks -path_delay $check -group_path_count 20 -format end -digits 3
  set worst [sta::worst_slack -$check]
  set total [sta::total_negative_slack -$check]
  # with no timed path the slack reads as infinite
  set ok [expr {$worst >= 0.0 && $worst < 1e20}]
  if {!$ok} {
    incr failures
  }

  # register to register apart from the ports, since the crossings between
  # the functional domains are what this mode adds
  set inside [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $check \
    -group_path_count 1 -sort_by_slack]
  set inside_text "none"
  if {[llength $inside]} {
    set path [lindex $inside 0]
    set inside_text [format "%.3f ns, %s to %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts [format "%s capture %s %s: WNS %.3f ns, TNS %.3f ns, worst between registers %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $corner $label $worst $total $inside_text]
}
exit [expr {$failures ? 1 : 0}]
