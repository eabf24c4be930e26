# test-mode reset release against the tree
# In capture each reset synchronizer's bypass passes rst_n straight to its
# domain, whose clock comes 3 to 5 ns after the pin through the tree. The
# delay for removal goes on the bypass input alone, so that rst_n still
# reaches the synchronizers within its functional bound of one core period.
set bypass_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match *u_reset_*/u_bypass $name] } {
    continue
  }
  set bypass_pin [get_pins $name/A1]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for { set count 0 } { $count < 12 } { incr count } {
    set paths [find_timing_paths -from [get_ports rst_n] -through $bypass_pin -path_delay min -sort_by_slack]
    if { [llength $paths] == 0 || [get_property [lindex $paths 0] slack] >= $::env(HOLD_SLACK_MARGIN) } {
      break
    }
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $bypass_pin -location $location \
      -buffer_name reset_bypass_delay_$bypass_cells -net_name reset_bypass_net_$bypass_cells
    incr bypass_cells
  }
  set paths [find_timing_paths -from [get_ports rst_n] -through $bypass_pin -path_delay min -sort_by_slack]
  if { [llength $paths] > 0 } {
    utl::info FLW 901 "$name: removal slack [format %.3f [get_property [lindex $paths 0] slack]] ns after $count delay cells"
  }
}
utl::info FLW 902 "$bypass_cells delay cells on the reset bypass inputs"
