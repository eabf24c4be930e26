set odb_file build/flow/results/ihp-sg13g2/oystercatcher/base/3_place.odb
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
}
read_db $odb_file
set block [ord::get_db_block]
set um [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok name text} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::um}]
}

# input pins of non-buffer cells reached from a net, through buffers
proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc pad_of {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}

# utilization
# The specification measures core utilization on the placed chip with its
# scan flops (3_6_place_repair_timing.odb), the stage at which the floorplan
# sizes the core for 52% of the macros and the synthesized cells with their
# scan twins. Placement repair adds buffers and upsizes cells, so the placed
# figure may lie up to 1.5 points above the target, and 0.5 below it for the
# rounding of the outline. One point is about 11% of the standard-cell area,
# since the macros make up most of what is counted. The clock tree, the hold
# and late repairs and the antenna diodes add to it after that stage; on a
# routed chip the check reads its placement from PLACED_ODB for the verdict
# and prints the routed figure beside it, with no verdict of its own.
proc utilization_of {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER")} {
      set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  set box [$block getCoreArea]
  return [list [expr {100.0 * $used / ([microns [$box dx]] * [microns [$box dy]])}] \
    [microns [$box dx]] [microns [$box dy]]]
}

# nets of the clock tree: clock nets that a buffer or inverter drives
proc tree_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)} [[[$iterm getInst] getMaster] getName]]} {
        incr count
      }
    }
  }
  return $count
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

set placed_block $block
set placed_name $odb_file
if {[routed $block]} {
  lassign [utilization_of $block] routed_utilization
  puts [format "INFO routed utilization: %.2f%% of the same core, after the tree, repairs and diodes (no verdict)" \
    $routed_utilization]
  if {![info exists ::env(PLACED_ODB)] || ![file exists $::env(PLACED_ODB)]} {
    set placed_block NULL
  } else {
    set placed_name $::env(PLACED_ODB)
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed_name
    set placed_block [[$placed_db getChip] getBlock]
  }
}
if {$placed_block eq "NULL"} {
  verdict 0 utilization "a routed chip was given without its placement (PLACED_ODB)"
} elseif {[routed $placed_block] || [tree_nets $placed_block] > 0} {
  verdict 0 utilization "$placed_name holds routing or a clock tree, so it is not the placed chip"
} elseif {[[$placed_block getCoreArea] dx] != [$core dx] || [[$placed_block getCoreArea] dy] != [$core dy]} {
  verdict 0 utilization "$placed_name has another core than $odb_file"
} else {
  lassign [utilization_of $placed_block] utilization dx dy
  verdict [expr {$utilization >= 51.5 && $utilization <= 53.5}] utilization \
    [format "%.2f%% of a %.1f x %.1f um core after placement with scan, target 52%% (51.5 to 53.5)" \
      $utilization $dx $dy]
}

# macro pin edges
proc pin_edge {inst} {
  set box [$inst getBBox]
  set north 1
  set south 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMin] < [$box yMax] - $::um} {
      set north 0
    }
    if {[$pin yMax] > [$box yMin] + $::um} {
      set south 0
    }
  }
  return [expr {$north ? "north" : $south ? "south" : "none"}]
}

# Keep-outs, 2 um around each macro and 5 um along its pin edge. A keep-out may
# be a halo, a hard placement blockage or rows cut back from the macro.
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] <= 0.0} {
    lappend hard [$blockage getBBox]
  }
}
set rows [lmap row [$block getRows] {$row getBBox}]
foreach inst $macros {
  set box [$inst getBBox]
  set margins {0 0 0 0}
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  foreach keep $hard {
    if {[$keep xMin] <= [$box xMin] && [$keep yMin] <= [$box yMin]
        && [$keep xMax] >= [$box xMax] && [$keep yMax] >= [$box yMax]} {
      set margins [lmap old $margins new [list [expr {[$box xMin] - [$keep xMin]}] \
        [expr {[$box yMin] - [$keep yMin]}] [expr {[$keep xMax] - [$box xMax]}] \
        [expr {[$keep yMax] - [$box yMax]}]] {expr {max($old, $new)}}]
    }
  }
  set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
    [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
  foreach row $rows {
    set beside [expr {[$row yMin] < [$box yMax] && [$row yMax] > [$box yMin]}]
    set across [expr {[$row xMin] < [$box xMax] && [$row xMax] > [$box xMin]}]
    set found [list \
      [expr {$beside && [$row xMin] < [$box xMin] ? max(0, [$box xMin] - [$row xMax]) : ""}] \
      [expr {$across && [$row yMin] < [$box yMin] ? max(0, [$box yMin] - [$row yMax]) : ""}] \
      [expr {$beside && [$row xMax] > [$box xMax] ? max(0, [$row xMin] - [$box xMax]) : ""}] \
      [expr {$across && [$row yMax] > [$box yMax] ? max(0, [$row yMin] - [$box yMax]) : ""}]]
    set gaps [lmap gap $gaps new $found {expr {$new eq "" ? $gap : min($gap, $new)}}]
  }
  set margins [lmap old $margins gap $gaps {expr {max($old, $gap)}}]
  lassign $margins west south east north
  set pin_side [expr {[pin_edge $inst] eq "north" ? $north : $south}]
  set ok [expr {min($west, $south, $east, $north) >= 2 * $um && $pin_side >= 5 * $um}]
  set intruders 0
  set x0 [expr {[$box xMin] - $west}]
  set y0 [expr {[$box yMin] - $south}]
  set x1 [expr {[$box xMax] + $east}]
  set y1 [expr {[$box yMax] + $north}]
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell isPlaced] && [$cell_box xMin] < $x1 && [$cell_box xMax] > $x0
        && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr intruders
    }
  }
  verdict [expr {$ok && $intruders == 0}] "keep-out [$inst getName]" \
    [format "west %.1f, south %.1f, east %.1f, north %.1f um, %d cells inside" \
      [microns $west] [microns $south] [microns $east] [microns $north] $intruders]
}

# Macro orientation, facing pairs in the window and line-buffer columns. The
# window channels are about 200 um tall. The line-buffer channels have no set
# height, so they are only held to a sensible range.
foreach {master count channel_min channel_max} {
  RM_IHPSG13_1P_1024x64_c2_bm_bist 8 180 220
  RM_IHPSG13_2P_1024x32_c2_bm_bist 4 100 250
} {
  set column {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      lappend column [list $inst [[$inst getBBox] yMin]]
    }
  }
  set column [lmap entry [lsort -integer -index 1 $column] {lindex $entry 0}]
  verdict [expr {[llength $column] == $count}] "macros $master" "[llength $column] of $count"
  foreach {lower upper} $column {
    if {$upper eq ""} {
      break
    }
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    set ok [expr {[$lower getOrient] eq "MX" && [pin_edge $lower] eq "north"
      && [$upper getOrient] eq "R0" && [pin_edge $upper] eq "south"
      && [[$lower getBBox] xMin] == [[$upper getBBox] xMin]
      && $channel >= $channel_min && $channel <= $channel_max}]
    verdict $ok "facing pair [$lower getName] [$upper getName]" \
      [format "%s below %s, channel %.1f um (%d to %d)" [$lower getOrient] [$upper getOrient] \
        $channel $channel_min $channel_max]
  }
}

# pads on the sides of the interface
set sides {
  west {rxa_* rxb_*}
  east {vid_* pix_clk}
  north {spi_* irq frame_pulse}
  south {core_clk rst_n scan_en test_mode}
}
set counts {west 0 east 0 north 0 south 0}
set misplaced {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    continue
  }
  set pad [pad_of $port]
  if {$pad eq "NULL" || ![$pad isPlaced]} {
    lappend misplaced "$port (no placed pad)"
    continue
  }
  set box [$pad getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  if {$side ne $expected} {
    lappend misplaced "$port ($side)"
  }
  dict incr counts $expected
}
verdict [expr {[llength $misplaced] == 0 && $counts eq {west 40 east 22 north 6 south 4}}] "pad sides" \
  "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, [dict get $counts south] south, wrong: [expr {[llength $misplaced] ? [join $misplaced {, }] : {none}}]"

# scan chains
set scan_flops {}
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0}] "scan flops" "[llength $scan_flops] scan flops, $plain_flops without scan"

set enable_pad [pad_of scan_en]
set enabled {}
if {$enable_pad ne "NULL"} {
  foreach iterm [sinks [[$enable_pad findITerm p2c] getNet]] {
    dict set enabled [$iterm getInst] [[$iterm getMTerm] getName]
  }
}
set unenabled 0
foreach inst $scan_flops {
  if {![dict exists $enabled $inst] || [dict get $enabled $inst] ne "SCE"} {
    incr unenabled
  }
}
verdict [expr {$unenabled == 0}] "scan enable" "$unenabled scan flops with SCE off the scan_en pad"

# the cell behind a net, through buffers
proc driver_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc fed_by_logic {inst} {
  set driver [driver_through_buffers [[$inst findITerm D] getNet]]
  return [expr {$driver ne "" && ![regexp {^sg13g2_(s?df|dl|tie|IOPad)} [[$driver getMaster] getName]]}]
}

set lengths {}
set chained 0
for {set k 0} {$k < 8} {incr k} {
  set port [expr {$k < 4 ? "rxa_data\[$k\]" : "rxb_data\[[expr {$k - 4}]\]"}]
  set out_pad [pad_of "vid_data\[$k\]"]
  set pad [pad_of $port]
  if {$pad eq "NULL" || $out_pad eq "NULL"} {
    verdict 0 "chain $k" "no pad on $port or vid_data\[$k\]"
    continue
  }
  set out_mux [driver_through_buffers [[$out_pad findITerm c2p] getNet]]
  set net [[$pad findITerm p2c] getNet]
  set length 0
  set last ""
  set end "a break"
  set seen {}
  while {$net ne "NULL"} {
    set next ""
    set mux_input 0
    foreach iterm [sinks $net] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      if {$pin eq "SCD"} {
        if {$next ne ""} {
          set end "a fork"
        }
        set next $inst
      } elseif {$pin eq "A1" && $inst eq $out_mux} {
        set mux_input 1
      }
    }
    if {$next eq "" && $mux_input} {
      set end "vid_data\[$k\]"
      break
    }
    if {$next eq "" || [dict exists $seen $next] || $end eq "a fork"} {
      break
    }
    dict set seen $next 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  set ok [expr {$end eq "vid_data\[$k\]" && $last ne "" && [fed_by_logic $last]}]
  verdict $ok "chain $k" [format "%d flops from %s to %s, last %s" $length $port $end \
    [expr {$last eq "" ? "none" : [$last getName]}]]
  lappend lengths $length
  incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
verdict [expr {$chained == [llength $scan_flops] && $spread <= 1.0}] "chain balance" \
  [format "%d of %d scan flops chained, lengths %d to %d (%.2f%%, at most 1%%)" $chained \
    [llength $scan_flops] $shortest $longest $spread]

# routing layers, Metal2 to Metal5 for signals
set settings {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
}
if {[dict size $settings] < 2} {
  set config [open flow/config.mk]
  foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
set stray 0
set top_level [[[$block getTech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
        && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr stray
    }
  }
}
verdict [expr {[dict exists $settings MIN_ROUTING_LAYER] && [dict exists $settings MAX_ROUTING_LAYER]
  && [dict get $settings MIN_ROUTING_LAYER] eq "Metal2" && [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"
  && $stray == 0}] "routing layers" \
  "settings [expr {[dict size $settings] ? $settings : {not found}}], $stray signal shapes above Metal5"

# receive strip, from the core's west edge to the window column
set window_x [$core xMax]
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    set window_x [expr {min($window_x, [[$inst getBBox] xMin])}]
  }
}
set strip_width [microns [expr {$window_x - [$core xMin]}]]
set placed 0.0
foreach cell $cells {
  set box [$cell getBBox]
  set width [expr {min([$box xMax], $window_x) - max([$box xMin], [$core xMin])}]
  if {[$cell isPlaced] && $width > 0} {
    set placed [expr {$placed + [microns $width] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
  }
}
set density [expr {$strip_width > 0 ? 100.0 * $placed / ($strip_width * [microns [$core dy]]) : 100.0}]
verdict [expr {abs($strip_width - 200.0) <= 1.0 && $density < 50.0}] "receive strip" \
  [format "%.1f um wide (200), %.1f%% placed (below 50%%)" $strip_width $density]

puts [format "%s: %d failed" [expr {$failures ? "FLOORPLAN FAIL" : "FLOORPLAN PASS"}] $failures]
exit [expr {$failures ? 1 : 0}]
