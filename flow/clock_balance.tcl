set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set ::delay_count 0

# clock pins of the registers below a net, through buffers and, if asked,
# clock gates
proc registers_below { net with_gates } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [string match *gcp* $master] } {
        if { $with_gates } {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif { [[$inst getMaster] isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# clock gates below a net, through buffers
proc gates_below { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_buf_* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [string match *gcp* $master] } {
        lappend found $inst
      }
    }
  }
  return $found
}

# Names are looked up one by one, since get_pins misses escaped names that
# are given in a list.
proc sta_pins { names } {
  return [lmap name $names { get_pins $name }]
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $total / [llength $pins] }]
}

proc pin_arrival { iterm } {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# one delay buffer ahead of an input pin, beside its cell
proc delay_before { iterm } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $::delay_master clkdelay_$::delay_count]
  $buffer setLocation {*}[[$iterm getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clkdelay_net_$::delay_count]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $iterm connect $output
  incr ::delay_count
}
set ::delay_master $delay_master

# nets from a pin's net up to the root, through buffers
proc nets_above { net } {
  set path {}
  while { $net ne "NULL" } {
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $path
}

# Each group's registers are brought to the target by delay buffers ahead of
# the group's input pin. The first round adds what the deficit calls for at
# 0.1 ns a buffer, less a tenth to avoid overshoot, and later rounds add one
# at a time until every group is within half a buffer.
proc balance { groups target label } {
  set step 0.1
  for { set round 0 } { $round < 12 } { incr round } {
    estimate_parasitics -placement
    set means {}
    set added 0
    dict for {iterm registers} $groups {
      set mean [mean_arrival $registers]
      dict set means $iterm $mean
      set deficit [expr { $target - $mean }]
      set count [expr { $round == 0 ? int($deficit / ($step * 1.1)) : ($deficit > $step / 2) }]
      for { set k 0 } { $k < $count } { incr k } {
        delay_before $iterm
        incr added
      }
    }
    utl::info FLW 621 [format "%s round %d: register means %.3f to %.3f ns, target %.3f ns, %d delay buffers added" \
      $label $round [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] $target $added]
    if { $added == 0 } {
      return $means
    }
  }
  return $means
}

set report [open $::env(REPORTS_DIR)/clock_balance.rpt w]

# taps to the latest tap
set taps [lmap inst [$block getInsts] { expr { [string match clkbranch_* [$inst getName]] ? $inst : [continue] } }]
set tap_groups {}
foreach tap $taps {
  set registers [registers_below [[$tap findITerm X] getNet] 0]
  if { [llength $registers] == 0 } {
    set registers [registers_below [[$tap findITerm X] getNet] 1]
  }
  if { [llength $registers] > 0 } {
    dict set tap_groups [$tap findITerm A] [sta_pins $registers]
  }
}
estimate_parasitics -placement
set target 0.0
puts $report [format "%-40s %9s %9s %9s" tap registers input_ns mean_ns]
dict for {iterm registers} $tap_groups {
  set mean [mean_arrival $registers]
  set target [expr { max($target, $mean) }]
  puts $report [format "%-40s %9d %9.3f %9.3f" [[$iterm getInst] getName] [llength $registers] [pin_arrival $iterm] $mean]
}
set means [balance $tap_groups $target taps]

# clock gates to the taps' arrival
# A gate's own delay and tree come on top of its tap's, so each gate is moved
# up the trunk to the latest net that reaches it no later than the target
# less the gate's latency, and is then delayed by buffers as the taps are.
set gates {}
foreach tap $taps {
  lappend gates {*}[gates_below [[$tap findITerm X] getNet]]
}
set gate_groups {}
puts $report [format "\n%-56s %9s %9s %9s %-24s" gate registers clock_ns mean_ns net]
foreach gate $gates {
  set registers [registers_below [[$gate findITerm GCLK] getNet] 1]
  if { [llength $registers] == 0 } {
    continue
  }
  set registers [sta_pins $registers]
  set clock_pin [$gate findITerm CLK]
  set clock_arrival [pin_arrival $clock_pin]
  set mean [mean_arrival $registers]
  set wanted [expr { $target - ($mean - $clock_arrival) }]
  set chosen [$clock_pin getNet]
  foreach net [nets_above [$clock_pin getNet]] {
    set chosen $net
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] eq "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver ne "" && [pin_arrival $driver] <= $wanted } {
      break
    }
  }
  puts $report [format "%-56s %9d %9.3f %9.3f %-24s" [$gate getName] [llength $registers] $clock_arrival $mean [$chosen getName]]
  if { $chosen ne [$clock_pin getNet] } {
    $clock_pin disconnect
    $clock_pin connect $chosen
  }
  dict set gate_groups $clock_pin $registers
}
balance $gate_groups $target gates

puts $report [format "\n%-56s %9s %9s" group registers mean_ns]
foreach groups [list $tap_groups $gate_groups] {
  dict for {iterm registers} $groups {
    puts $report [format "%-56s %9d %9.3f" [[$iterm getInst] getName] [llength $registers] [mean_arrival $registers]]
  }
}
close $report
utl::info FLW 623 "$::delay_count delay buffers on [dict size $tap_groups] taps and [dict size $gate_groups] clock gates, target [format %.3f $target] ns"
