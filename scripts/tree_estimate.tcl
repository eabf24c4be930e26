# Tree-stage estimate, a report with no verdict: core_clk register arrivals
# in func and in capture mode (all domains on core_clk through the test clock
# muxes), and the spread of the registers next to the pads against the mean
# of all registers, which sign-off's port skew holds to 1.2 ns in the test
# modes. Arrivals are at the slow corner from placement parasitics, so the
# figures are estimates: on run route-8's tree database this gave a port
# skew of 0.856 ns where sign-off read 0.955 ns on the routed chip.
#   ODB_FILE=build/flow/results/ihp-sg13g2/oystercatcher/base/4_cts.odb \
#     openroad -exit -threads 2 scripts/tree_estimate.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(ODB_FILE)]} {
  puts "tree_estimate: ODB_FILE is not set"
  exit 1
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach file {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib} { read_liberty $kit/$file }
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set ::clock_tree_built 1
proc stats {label values} {
  set v [lsort -real $values]
  set n [llength $v]
  set s 0; foreach x $v {set s [expr {$s+$x}]}
  puts [format "%-28s n=%6d min %.3f p1 %.3f mean %.3f p99 %.3f max %.3f" $label $n [lindex $v 0] [lindex $v [expr {int($n*0.01)}]] [expr {$s/$n}] [lindex $v [expr {int($n*0.99)}]] [lindex $v end]]
  return [expr {$s/$n}]
}
source $root/flow/layer_rc.tcl
foreach mode {func capture} {
  read_sdc $root/constraints/oystercatcher_$mode.sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate
  estimate_parasitics -placement
  set all {}
  set core {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {"core_clk" ni $clocks} continue
    set a [get_property $pin arrival_max_rise]
    lappend all $a
    dict set arr [[$iterm getInst] getName] $a
  }
  set mean [stats "$mode core_clk registers" $all]
  if {$mode eq "capture"} {
    # registers next to the pads, through buffers and delay cells (a wider
    # set than sign-off's registers on port paths)
    set found {}
    foreach pad [$block getInsts] {
      if {![[$pad getMaster] isPad]} continue
      foreach iterm [$pad getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pending [list [list [$iterm getNet] [expr {[$iterm getIoType] eq "OUTPUT"}]]]
        for {set d 0} {$d < 8 && [llength $pending] > 0} {incr d} {
          set next {}
          foreach e $pending {
            lassign $e net fwd
            foreach o [$net getITerms] {
              set inst [$o getInst]
              if {$inst eq $pad} continue
              set t [$o getIoType]
              if {($fwd && $t ne "INPUT") || (!$fwd && $t ne "OUTPUT")} continue
              set m [$inst getMaster]
              if {[$m isSequential]} { dict set found [$inst getName] 1 } elseif {[regexp {^sg13g2_(buf|dlygate)} [$m getName]]} {
                foreach side [$inst getITerms] {
                  if {[[$side getMTerm] getSigType] ne "SIGNAL" || [$side getNet] eq "NULL"} continue
                  if {($fwd && [$side getIoType] eq "OUTPUT") || (!$fwd && [$side getIoType] eq "INPUT")} { lappend next [list [$side getNet] $fwd] }
                }
              }
            }
          }
          set pending $next
        }
      }
    }
    set ports {}
    set worst {0 ""}
    foreach name [dict keys $found] {
      if {![dict exists $arr $name]} continue
      set a [dict get $arr $name]
      lappend ports $a
      if {abs($a-$mean) > [lindex $worst 0]} { set worst [list [expr {abs($a-$mean)}] $name $a] }
    }
    stats "capture port registers" $ports
    puts [format "port skew est %.3f at %s (%.3f) against mean %.3f" {*}$worst $mean]
  }
}
