set results build/flow/results/ihp-sg13g2/oystercatcher/base
set odb_file $results/6_final.odb
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
}
set spef_file [file rootname $odb_file].spef
if {[info exists ::env(SPEF_FILE)]} {
  set spef_file $::env(SPEF_FILE)
}

# one session per corner
# Each corner gets its own session, so that no view of another corner can be
# picked up by a pin that both share.
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  foreach corner {slow fast} {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec timeout 3600 openroad -exit -no_init -threads 2 [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  puts [expr {[llength $failed] ? "CLOCK_REPORT FAIL" : "CLOCK_REPORT PASS"}]
  exit [expr {[llength $failed] ? 1 : 0}]
}

set corner $::env(CLOCK_CORNER)
set failures 0

proc verdict {ok name text} {
  puts [format "%s %s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $::corner $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts [format "clock report %s: %d failed" $::corner $::failures]
  exit [expr {$::failures ? 1 : 0}]
}

if {![file readable $odb_file]} {
  verdict 0 input "cannot read $odb_file"
  finish
}

# views of the corner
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
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/oystercatcher_func.sdc
set_propagated_clock [all_clocks]
# Arrivals are taken without the on-chip variation derate, so that they are
# the tree's own delays.
unset_timing_derate

if {[file readable $spef_file]} {
  read_spef $spef_file
  puts "parasitics: $spef_file"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement, no $spef_file"
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$sum / [llength $values]}]]
}

# register clock pins by domain
set domains {core_clk rxa_clk rxb_clk pix_clk spi_sclk vid_clk}
foreach name $domains {
  dict set arrivals $name {}
  if {[llength [get_clocks -quiet $name]] == 0} {
    verdict 0 "clock $name" "not defined by the constraints"
  }
}
set unclocked {}
set register_clock {}
set macro_clock {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set entry [list $clocks [arrival $pin]]
  if {[[$inst getMaster] isBlock]} {
    dict set macro_clock $inst [[$iterm getMTerm] getName] $entry
    continue
  }
  dict set register_clock $inst $entry
  if {[llength $clocks] == 0} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals $clock [arrival $pin]
  }
}
set registers [dict size $register_clock]
verdict [expr {[llength $unclocked] == 0}] "unclocked registers" \
  "[llength $unclocked] of $registers[expr {[llength $unclocked] ? ", first [lrange $unclocked 0 4]" : ""}]"

# insertion delay and skew
# vid_clk clocks no register, so its figure is the arrival at its pad's pin.
# The macro clock pins are left out of the skew, since they lead by design.
set skew_limit 0.4
set skews {}
puts [format "%-9s %9s %9s %9s %9s %9s" domain registers min_ns max_ns mean_ns skew_ns]
foreach name $domains {
  set values [dict get $arrivals $name]
  if {$name eq "vid_clk"} {
    set pin [get_pins -quiet u_pad_vid_clk/pad]
    if {[llength $pin] == 0 || [llength [get_clocks -quiet vid_clk]] == 0} {
      verdict 0 "clock vid_clk" "no pad pin or clock"
      continue
    }
    set value [arrival $pin]
    puts [format "%-9s %9s %9.3f %9.3f %9.3f %9s" $name pin $value $value $value -]
    continue
  }
  if {[llength $values] == 0} {
    verdict 0 "clock $name" "reaches no register"
    continue
  }
  lassign [stats $values] low high mean
  puts [format "%-9s %9d %9.3f %9.3f %9.3f %9.3f" $name [llength $values] $low $high $mean [expr {$high - $low}]]
  lappend skews $name [expr {$high - $low}]
}
foreach {name skew} $skews {
  verdict [expr {$skew < $skew_limit}] "skew $name" [format "%.3f ns against %.1f ns" $skew $skew_limit]
}

# slew on the tree
# Nets on a chip port face the board's 8 pF, so their pins are listed apart
# from the tree inside the chip.
set worst {chip 0.0 board 0.0}
set worst_pin {chip "" board ""}
set tree_pins 0
foreach net [sta::find_all_clk_nets] {
  set side [expr {[llength [$net getBTerms]] ? "board" : "chip"}]
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > [dict get $worst $side]} {
      dict set worst $side $slew
      dict set worst_pin $side [get_full_name $pin]
    }
  }
}
puts [format "clock tree: %d pins, worst slew %.3f ns at %s, at the pads %.3f ns at %s" $tree_pins \
  [dict get $worst chip] [dict get $worst_pin chip] [dict get $worst board] [dict get $worst_pin board]]

# slew at the clock pins of registers and macros
# Sign-off holds every clock pin to 150 ps at the typical corner. The tree is
# held to that figure here at the slow and the fast corner, so that it meets
# it with the margin of the slow corner.
set slew_limit 0.150
set slew_worst 0.0
set slew_pin ""
set slew_over 0
set clock_pins [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]]
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $slew_limit} {
    incr slew_over
  }
  if {$slew > $slew_worst} {
    set slew_worst $slew
    set slew_pin [get_full_name $pin]
  }
}
verdict [expr {[llength $clock_pins] > 0 && $slew_over == 0}] "clock pin slew" \
  [format "worst %.3f ns at %s, %d of %d pins over %.3f ns" $slew_worst $slew_pin $slew_over [llength $clock_pins] $slew_limit]

# utilization
# Fill and decap are left out (LEF class CORE SPACER), as in the floorplan's
# count, which the 52% target refers to.
if {$corner eq "slow"} {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  puts [format "core utilization %.2f%% (target 52%%)" [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]]
}

# macro clock lead
# The memories need about 1.0 ns of hold on their inputs at the slow corner,
# and the tree lets each macro clock pin lead its registers by about 0.8 ns.
# Below 0.5 ns hold repair must add more than half a nanosecond of delay on
# every input pin. Above 1.1 ns the lead exceeds the hold that it serves and
# only takes setup from the paths into the macro. The band is held at both
# corners.
set lead_low 0.5
set lead_high 1.1
set passing {^sg13g2_(buf|inv|dlygate|dlyb)}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

# registers that drive a net, back through buffers and inverters
proc drivers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $::passing [master_name $inst]]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend queue [$input getNet]
          }
        }
      } elseif {[dict exists $::register_clock $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# registers that a net feeds, forward through buffers and inverters
proc receivers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $::passing [master_name $inst]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[dict exists $::register_clock $inst]} {
        lappend found $inst
      }
    }
  }
  return $found
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
puts [format "%-48s %-5s %9s %10s %10s %8s" macro pin registers clock_ns registers_ns lead_ns]
set lead_pins 0
foreach macro $macros {
  foreach port {A B} {
    if {![dict exists $macro_clock $macro ${port}_CLK]} {
      continue
    }
    incr lead_pins
    lassign [dict get $macro_clock $macro ${port}_CLK] clocks edge
    set registers {}
    foreach iterm [$macro getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${port}_* $name] || [string match ${port}_BIST* $name]
          || $name eq "${port}_CLK" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend registers {*}[receivers $net]
      } else {
        lappend registers {*}[drivers $net]
      }
    }
    set values {}
    set foreign 0
    foreach inst [lsort -unique $registers] {
      lassign [dict get $register_clock $inst] register_clocks value
      if {$register_clocks ne $clocks} {
        incr foreign
        continue
      }
      lappend values $value
    }
    set label "[$macro getName] ${port}_CLK"
    if {[llength $clocks] != 1 || [llength $values] == 0} {
      verdict 0 "lead $label" "[expr {[llength $clocks] ? "clocks $clocks" : "no clock at the pin"}], [llength $values] registers traced"
      continue
    }
    lassign [stats $values] low high mean
    set lead [expr {$mean - $edge}]
    puts [format "%-48s %-5s %9d %10.3f %10.3f %8.3f" [$macro getName] ${port}_CLK [llength $values] $edge $mean $lead]
    if {$foreign} {
      puts "  $foreign registers of another clock left out"
    }
    if {$lead < $lead_low || $lead > $lead_high} {
      verdict 0 "lead $label" [format "%.3f ns, outside %.1f to %.1f ns" $lead $lead_low $lead_high]
    }
  }
}
verdict [expr {$lead_pins == 16}] "macro clock pins" "$lead_pins of 16"

finish
