set netlist [lindex $argv 0]
if { $netlist eq "" || ![file readable $netlist] } {
  puts stderr "cells: no netlist at '$netlist'"
  exit 1
}

set keywords {input output inout wire reg assign endmodule module supply0 supply1}
set module ""
set file [open $netlist]
while { [gets $file line] >= 0 } {
  if { [regexp {^module\s+\\?(\S+?)\s*\(} $line -> name] } {
    set module $name
    set children($module) {}
    set leaves($module) {}
    lappend modules $module
  } elseif { $module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\(} $line -> type instance]
             && $type ni $keywords } {
    lappend pending($module) [list $type $instance]
  }
}
close $file

foreach module $modules {
  if { ![info exists pending($module)] } {
    continue
  }
  foreach entry $pending($module) {
    lassign $entry type instance
    if { [info exists children($type)] } {
      lappend children($module) [list $type $instance]
    } else {
      lappend leaves($module) $type
    }
  }
}

proc count { module } {
  global children leaves
  set all 0
  set logic 0
  foreach type $leaves($module) {
    if { [string match RM_IHPSG13_* $type] || [string match sg13g2_IOPad* $type] } {
      continue
    }
    incr all
    if { ![string match sg13g2_buf_* $type] && ![string match sg13g2_tie* $type] } {
      incr logic
    }
  }
  foreach child $children($module) {
    lassign [count [lindex $child 0]] child_logic child_all
    incr logic $child_logic
    incr all $child_all
  }
  return [list $logic $all]
}

proc show { module instance depth } {
  global children
  lassign [count $module] logic all
  puts [format "%-40s %8d %8d" "[string repeat {  } $depth]$instance" $logic $all]
  foreach child [lsort -index 1 $children($module)] {
    show [lindex $child 0] [lindex $child 1] [expr { $depth + 1 }]
  }
}

set used {}
foreach module $modules {
  foreach child $children($module) {
    lappend used [lindex $child 0]
  }
}
puts [format "%-40s %8s %8s" instance logic all]
foreach module $modules {
  if { $module ni $used } {
    show $module $module 0
  }
}
puts "logic leaves out buffers and tie cells, all counts them; pads and SRAMs are left out of both"
