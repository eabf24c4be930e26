# Trim of the core_clk tree on the routed chip, with its extraction
#
# The tree stage balances core_clk at placement estimate, to 0.401 ns from
# the earliest to the latest register in run cts-5, and the routed chip then
# read 0.490 ns at slow against the 0.4 ns target (scripts/clock_report.tcl).
# 98% of its 6,525 registers lay within 0.29 ns; the tails were a few gated
# groups of window tag flops (up to 0.31 ns above the mean) and single early
# groups (0.18 ns below it), whose routed wires came out longer or shorter
# than the estimate. This step reads the routed tree in the repair round's
# session, at the slow corner, and moves only those tails toward the mean:
#
# - a group above mean + band loses one delay buffer of the balance
#   (clkdelay_*) on a path that serves it alone, if no register below that
#   buffer then falls under mean - band;
# - a group below mean - band gets one sg13g2_buf_2 ahead of the highest
#   buffer whose loads are all early, beside that buffer, kept only if no
#   register below it then rises over mean + band.
#
# Only subtrees whose every load is a core_clk register (or a load cell of
# the tree builder, whose output is open) are touched. The registers at
# macro data pins count in the mean and the band, since the skew is taken
# over every register, but they are only ever raised: a removal above any of
# them is not made, so that no macro lead falls below what the tree stage
# built. The trunk, the gate feeds and the test clocks, whose loads are
# mixed, are left alone. The edits are made by the resizer, which
# re-estimates the changed nets; the reroute of the round routes them.
#
# Used by flow/route_repair.tcl and again by flow/last_repair.tcl in the
# base chip's first last round (route_pass), on the base chip only: the ECO
# chip keeps the frozen chip's tree. The second pass reads the extraction of
# the repaired chip. In run cts-7 the first pass left the registers that it
# may move within 0.336 ns in its own view, with the trimmed nets estimated,
# while the repaired chip's extraction read 0.405 ns over the same registers
# and 0.322 ns over those at the macro pins alone, whose late end (4.373 ns,
# window B's rd_data) the first version left out of its band.

set trim_band 0.15
set trim_steps_max 400

proc trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# the clock input of a cell of the tree, or "" for a cell that is not one
proc trim_tree_input { inst } {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_buf_[0-9]+$} $master] } {
    return [$inst findITerm A]
  }
  if { [$inst findITerm GCLK] ne "NULL" } {
    return [$inst findITerm CLK]
  }
  return ""
}

proc trim_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc trim_pin { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc trim_arrival { iterm } {
  return [get_property [trim_pin $iterm] arrival_max_rise]
}

# registers at the data pins of the macros, through buffers and inverters
proc trim_lead_registers { block } {
  set found [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" || [string match *CLK $name] || [string match *BIST* $name]
           || [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      set output [$iterm isOutputSignal]
      set queue [list $net]
      set seen [dict create]
      while { [llength $queue] } {
        set queue [lassign $queue net]
        if { [dict exists $seen [$net getName]] } {
          continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
          if { $output ? ![$other isInputSignal] : ![$other isOutputSignal] } {
            continue
          }
          set cell [$other getInst]
          if { $cell eq $inst } {
            continue
          }
          if { [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$cell getMaster] getName]] } {
            foreach next [$cell getITerms] {
              if { ($output ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL" } {
                lappend queue [$next getNet]
              }
            }
          } else {
            dict set found [$cell getName] 1
          }
        }
      }
    }
  }
  return $found
}

# core_clk register clock pins, those at macro pins included: name -> iterm
proc trim_sinks { block } {
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { $clocks ne "core_clk" } {
      continue
    }
    dict set sinks [$inst getName] $iterm
  }
  return $sinks
}

# cells of the tree above a clock pin, the nearest first
proc trim_path { iterm } {
  set path {}
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set driver [trim_driver $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set input [trim_tree_input $inst]
    if { $input eq "" } {
      break
    }
    lappend path $inst
    set net [$input getNet]
  }
  return $path
}

# the clock pins below a cell of the tree, or "" if any load below it is not
# one of the sinks
proc trim_below { inst sinks } {
  set found {}
  set queue [list [[trim_output $inst] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [$iterm getInst]
      set input [trim_tree_input $cell]
      set output [trim_output $cell]
      if { $output eq "" || [$output getNet] eq "NULL" } {
        # a load cell of the tree builder (clkload*), whose output is open
        continue
      }
      if { $input ne "" && [$input getName] eq [$iterm getName] } {
        lappend queue [[trim_output $cell] getNet]
      } elseif { [dict exists $sinks [$cell getName]] && [[dict get $sinks [$cell getName]] getName] eq [$iterm getName] } {
        lappend found $iterm
      } else {
        return ""
      }
    }
  }
  return $found
}

# remove_buffers with no instance removes every buffer of the design, so the
# one cell is looked up by name first
proc trim_remove { name } {
  set cells [get_cells -quiet $name]
  if { [llength $cells] != 1 } {
    return 0
  }
  remove_buffers $cells
  return [expr { [llength [get_cells -quiet $name]] == 0 }]
}

proc trim_range { iterms } {
  set values [lmap iterm $iterms { trim_arrival $iterm }]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc trim_stats { sinks } {
  set values [lmap {name iterm} $sinks { trim_arrival $iterm }]
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr { $sum / [llength $values] }]]
}

set trim_block [ord::get_db_block]
set trim_lead [trim_lead_registers $trim_block]
set trim_sink_pins [trim_sinks $trim_block]
set trim_lead_count [llength [lmap name [dict keys $trim_sink_pins] { expr { [dict exists $trim_lead $name] ? 1 : [continue] } }]]
lassign [trim_stats $trim_sink_pins] trim_low trim_high trim_mean
utl::info FLW 851 [format "clock trim: %d core_clk registers (%d at macro pins, raised only), %.3f to %.3f ns, mean %.3f ns, band %.3f to %.3f ns" \
  [dict size $trim_sink_pins] $trim_lead_count $trim_low $trim_high $trim_mean \
  [expr { $trim_mean - $trim_band }] [expr { $trim_mean + $trim_band }]]
set trim_top [expr { $trim_mean + $trim_band }]
set trim_bottom [expr { $trim_mean - $trim_band }]

set trim_steps 0
set trim_removed 0
set trim_added 0
set trim_named 0
set trim_stuck [dict create]
while { $trim_steps < $trim_steps_max } {
  # sinks outside the band, the farthest first
  set outside {}
  foreach {name iterm} $trim_sink_pins {
    if { [dict exists $trim_stuck $name] } {
      continue
    }
    set arrival [trim_arrival $iterm]
    if { $arrival > $trim_top } {
      if { [dict exists $trim_lead $name] } {
        continue
      }
      lappend outside [list [expr { $arrival - $trim_top }] late $name]
    } elseif { $arrival < $trim_bottom } {
      lappend outside [list [expr { $trim_bottom - $arrival }] early $name]
    }
  }
  if { [llength $outside] == 0 } {
    break
  }
  set outside [lsort -real -decreasing -index 0 $outside]
  lassign [lindex $outside 0] distance side name
  set iterm [dict get $trim_sink_pins $name]
  set done 0
  foreach inst [lreverse [trim_path $iterm]] {
    set below [trim_below $inst $trim_sink_pins]
    if { [llength $below] == 0 } {
      continue
    }
    lassign [trim_range $below] low high
    if { $side eq "late" } {
      if { ![string match clkdelay_* [$inst getName]] && ![string match clktrim_* [$inst getName]] } {
        continue
      }
      set delay [expr { [trim_arrival [trim_output $inst]] - [trim_arrival [$inst findITerm A]] }]
      if { $low - $delay < $trim_bottom } {
        continue
      }
      set leads_below 0
      foreach below_iterm $below {
        if { [dict exists $trim_lead [[$below_iterm getInst] getName]] } {
          set leads_below 1
          break
        }
      }
      if { $leads_below } {
        continue
      }
      set inst_name [$inst getName]
      if { ![trim_remove $inst_name] } {
        continue
      }
      lassign [trim_range $below] new_low new_high
      utl::info FLW 852 [format "clock trim: %s removed, %d registers from %.3f-%.3f to %.3f-%.3f ns" \
        $inst_name [llength $below] $low $high $new_low $new_high]
      incr trim_removed
      set done 1
      break
    } else {
      if { $high + 0.05 > $trim_top } {
        continue
      }
      set input [$inst findITerm A]
      if { $input eq "NULL" } {
        continue
      }
      lassign [$inst getLocation] x y
      set buffer_name clktrim_${trim_named}_
      incr trim_named
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$input getNet] getName]] \
        -load_pins [trim_pin $input] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name
      # insert_buffer takes the name as a prefix, so the new cell is found
      # as the driver of the pin
      set driver [trim_driver [$input getNet]]
      if { $driver eq "" || ![string match ${buffer_name}* [[$driver getInst] getName]] } {
        utl::error FLW 856 "clock trim: no buffer $buffer_name found ahead of [$inst getName]"
      }
      set buffer_name [[$driver getInst] getName]
      lassign [trim_range $below] new_low new_high
      if { $new_high > $trim_top } {
        if { ![trim_remove $buffer_name] } {
          utl::error FLW 857 "clock trim: $buffer_name could not be taken out again"
        }
        continue
      }
      utl::info FLW 853 [format "clock trim: %s ahead of %s, %d registers from %.3f-%.3f to %.3f-%.3f ns" \
        $buffer_name [$inst getName] [llength $below] $low $high $new_low $new_high]
      incr trim_added
      set done 1
      break
    }
  }
  incr trim_steps
  if { !$done } {
    dict set trim_stuck $name 1
    utl::info FLW 854 [format "clock trim: no edit for %s (%s, %.3f ns outside)" $name $side $distance]
  }
}
lassign [trim_stats $trim_sink_pins] trim_low trim_high trim_mean_after
set trim_kept [llength [lmap inst [$trim_block getInsts] { expr { [string match clktrim_* [$inst getName]] ? 1 : [continue] } }]]
utl::info FLW 855 [format "clock trim: %d removals and %d insertions, %d inserted buffers in place, %.3f to %.3f ns (%.3f ns), mean %.3f ns, in %d steps" \
  $trim_removed $trim_added $trim_kept $trim_low $trim_high [expr { $trim_high - $trim_low }] $trim_mean_after $trim_steps]
