source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_FROM)/6_final.odb ../$::env(ECO_FROM)/6_1_fill.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set start [clock seconds]

# Fillers go before the parasitics are read (flow/route_repair.tcl).
remove_fillers

# extracted parasitics of the frozen chip, one file a corner, over a placement
# estimate that gives new and changed nets their wires (flow/route_repair.tcl)
proc read_parasitics { } {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    set spef $::env(RESULTS_DIR)/parasitics/$corner.spef
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef -corner $corner $spef
    utl::info FLW 865 "extraction read for corner $corner: $spef"
    sta::set_path_divider /
  }
}

# timing of the frozen chip
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns

# cells and nets of the frozen chip
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
}

proc kept_cell { master } {
  return [regexp {^(sg13g2_(s?dfr|dll|dlh|slgcp|lgcp|IOPad|Filler|Corner)|RM_|bondpad)} $master]
}

# Removes a net that feeds nothing, with the cells that only drive it, and
# goes on through their inputs. Diodes do not count as loads. Nets go by name,
# since a sweep can destroy a net that another one still lists.
# Diodes are only disconnected. repair_antennas names its diodes from their
# count, so a destroyed diode makes the next name collide, and it then crashed
# in setDiodeLoc.
proc sweep { name } {
  global block
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set drivers {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } elseif { [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" } {
      lappend diodes [$iterm getInst]
    } else {
      return 0
    }
  }
  foreach inst $drivers {
    if { [kept_cell [[$inst getMaster] getName]] } {
      return 0
    }
  }
  foreach diode $diodes {
    [$diode findITerm A] disconnect
  }
  set count 0
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
    incr count
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    incr count [sweep $input]
  }
  return $count
}

# netlist difference from eco/eco_netlist.py
set plan_file [open $::env(RESULTS_DIR)/eco_plan.tcl]
set plan [split [read $plan_file] "\n"]
close $plan_file

set nets [dict create]
set peers [dict create]
set clocked {}
set added {}
set stale_nets {}
set tie_count 0

# A new cell goes into the database's module hierarchy at the place that its
# name gives. The flow's sessions read the database flat, but the extraction
# reader resolves an instance path through the module instances that the
# name crosses: a cell left in the top module under a path whose levels do not
# exist (the patch's new clock-gate wrappers, u_regs/g_counter[29].u_gate) had
# its pins and nets refused with STA-1648 and STA-1650, so the ECO rounds timed
# those gates' outputs without their wires (run route-10: 40 fF where sign-off
# read 79 fF, and a hold miss of 0.002 ns at the fast corner behind them).
# Missing levels get a module of their own and an instance of it in the
# parent's module; a cell whose path exists joins the module it names.
proc place_in_hierarchy { inst } {
  global block
  set path [string map {"\\/" "\x01"} [$inst getName]]
  set levels [lrange [split $path /] 0 end-1]
  set module [$block getTopModule]
  set walked {}
  foreach level $levels {
    set level [string map {"\x01" "\\/"} $level]
    lappend walked $level
    set child [$module findModInst $level]
    if { $child eq "NULL" } {
      set master_name "eco_hier\$[join [concat [$block getName] $walked] .]"
      set master [odb::dbModule_create $block $master_name]
      if { $master eq "NULL" } {
        utl::error FLW 862 "cannot create module $master_name for [$inst getName]"
      }
      set child [odb::dbModInst_create $module $master $level]
      if { $child eq "NULL" } {
        utl::error FLW 863 "cannot create module instance $level for [$inst getName]"
      }
      incr ::hier_levels
    }
    set module [$child getMaster]
  }
  if { [$inst getModule] ne $module } {
    $module addInst $inst
  }
}
set hier_levels 0

# A new net takes the patched netlist's wire name where it has one, and such
# a name can cross a module instance that only the patched RTL has: on the
# ECO chip of run route-14, u_core/u_filter_a/u_decision_cut/in[3] (and
# filter B's) crossed u_decision_cut, which no cell of the database names,
# so the extraction reader found no net of that name (STA-1650) in every
# ECO session that read the chip's extraction. The levels of such a name
# below the deepest module instance that exists are joined by '_' into the
# net's own name there (u_core/u_filter_a/u_decision_cut_in[3]).
proc hierarchy_net_name { name } {
  global block
  set levels [split [string map {"\\/" "\x01"} $name] /]
  set module [$block getTopModule]
  set kept {}
  foreach level [lrange $levels 0 end-1] {
    set child [$module findModInst [string map {"\x01" "\\/"} $level]]
    if { $child eq "NULL" } {
      break
    }
    lappend kept $level
    set module [$child getMaster]
  }
  set rest [lrange $levels [llength $kept] end]
  set joined [join [concat $kept [list [join $rest _]]] /]
  return [string map {"\x01" "\\/"} $joined]
}

proc resolve { ref inst_name pin } {
  global block db nets tie_count added
  switch [lindex $ref 0] {
    new {
      return [dict get $nets [lindex $ref 1]]
    }
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if { $bterm eq "NULL" } {
        utl::error FLW 811 "port [lindex $ref 1] not found"
      }
      return [$bterm getNet]
    }
    pin {
      foreach choice [lindex $ref 1] {
        set inst [$block findInst [lindex $choice 0]]
        if { $inst ne "NULL" } {
          set net [[$inst findITerm [lindex $choice 1]] getNet]
          if { $net ne "NULL" } {
            return $net
          }
        }
      }
      utl::error FLW 812 "no driver of [lindex $ref 1] in the database for $inst_name $pin"
    }
    tie {
      # one tie cell a pin, as the floorplan stage inserts them
      set value [lindex $ref 1]
      set master [$db findMaster [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]]
      set name "${inst_name}_tie_$pin"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr { $value ? "L_HI" : "L_LO" }]] connect $net
      lappend added $tie
      incr tie_count
      return $net
    }
  }
  utl::error FLW 813 "unknown reference $ref"
}

# removals wait until every pin has moved, so that the drivers are still there
set removals {}
set endpoints {}
foreach line $plan {
  if { [string trim $line] eq "" } {
    continue
  }
  set kind [lindex $line 0]
  switch $kind {
    remove {
      lappend removals [lindex $line 1] [lindex $line 2]
    }
    cell {
      # New flops stay the non-scan sg13g2_dfrbpq_1 of synthesis and join no
      # chain, since stitching them in would move and reroute frozen chains.
      set name [lindex $line 1]
      if { [$block findInst $name] ne "NULL" } {
        utl::error FLW 814 "new cell $name already exists"
      }
      set inst [odb::dbInst_create $block [$db findMaster [lindex $line 2]] $name]
      if { $inst eq "NULL" } {
        utl::error FLW 815 "cannot create $name of [lindex $line 2]"
      }
      place_in_hierarchy $inst
      lappend added $inst
    }
    net {
      set base_name [lindex $line 1]
      set name [hierarchy_net_name $base_name]
      set suffix 0
      while { [$block findNet $name] ne "NULL" } {
        set name "${base_name}_eco[incr suffix]"
      }
      set net [odb::dbNet_create $block $name]
      [[$block findInst [lindex $line 2]] findITerm [lindex $line 3]] connect $net
      dict set nets $base_name $net
    }
    connect {
      set inst [$block findInst [lindex $line 1]]
      [$inst findITerm [lindex $line 2]] connect [resolve [lindex $line 3] [lindex $line 1] [lindex $line 2]]
    }
    sink {
      set inst [$block findInst [lindex $line 1]]
      if { $inst eq "NULL" } {
        utl::error FLW 816 "frozen register [lindex $line 1] not found"
      }
      set iterm [$inst findITerm [lindex $line 2]]
      lappend endpoints "[lindex $line 1]/[lindex $line 2]"
      lappend stale_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [resolve [lindex $line 3] [lindex $line 1] [lindex $line 2]]
    }
    peers {
      dict set peers [lindex $line 1] [lindex $line 2]
    }
    clock {
      lappend clocked [list [$block findInst [lindex $line 1]] [lindex $line 2] [lindex $line 3]]
    }
    default {
      utl::error FLW 817 "unparsed plan line: $line"
    }
  }
}

set removed 0
set already_gone 0
foreach {name master} $removals {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    # the floorplan stage removes the synthesized buffers
    if { ![string match sg13g2_buf_* $master] } {
      utl::error FLW 818 "frozen cell $name ($master) to be removed is not in the database"
    }
    incr already_gone
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL" } {
      lappend stale_nets [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set swept 0
foreach name [lsort -unique $stale_nets] {
  incr swept [sweep $name]
}
foreach name [lsort -unique $stale_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set driven [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driven 1
    }
  }
  if { !$driven } {
    utl::error FLW 819 "net $name lost its driver but still has loads"
  }
}
utl::info FLW 820 "removed $removed cells of the plan ($already_gone gone before), $swept more that drove nothing"
utl::info FLW 864 "$hier_levels module levels created for new cells whose names cross them"

# first places: the centre of the placed neighbours, repeated so that chains of
# new cells settle between their ends
set core [$block getCoreArea]
set position [dict create]
set neighbours [dict create]
# Neighbours in the cell's own unit count four times, so that the frame
# registers stay in their filter rather than halfway to the merge.
proc unit { name } {
  return [join [lrange [split $name /] 0 end-1] /]
}
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        set weight [expr { [unit [[$other getInst] getName]] eq [unit [$inst getName]] ? 4 : 1 }]
        lappend list [$other getInst] $weight
      }
    }
  }
  dict set neighbours $inst $list
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] } {
    dict set position $inst [$inst getLocation]
  }
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach {other weight} [dict get $neighbours $inst] {
      if { [dict exists $position $other] } {
        lassign [dict get $position $other] ox oy
        set x [expr { $x + $weight * $ox }]
        set y [expr { $y + $weight * $oy }]
        incr count $weight
      }
    }
    if { $count > 0 } {
      dict set position $inst [list [expr { int($x / $count) }] [expr { int($y / $count) }]]
    }
  }
}
foreach inst $added {
  if { ![dict exists $position $inst] } {
    utl::error FLW 822 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position $inst] x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# From those places, the placer spreads the new cells among the frozen ones,
# which it may not move while they are locked.
if { ![env_var_equals ECO_GLOBAL_PLACE 0] } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd global_placement -skip_initial_place -skip_io -density $::env(ECO_DENSITY)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Clock pins of new registers and gates join the nearest leaf of their peers
# with room under the fanout limit of 8. The rest are grouped by eights under
# new leaf buffers, each a copy of a peer leaf's buffer on that buffer's own
# parent net, so that no tree is built and the new leaves sit at their peers'
# depth.
set fanout_limit 8
proc loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}
proc distance { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { abs($ax - $bx) + abs($ay - $by) }]
}
proc leaf_buffer { parent master name location } {
  global block db added
  set buffer [odb::dbInst_create $block [$db findMaster $master] clkbuf_eco_$name]
  set net [odb::dbNet_create $block clknet_eco_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  return $net
}

set leaf_count 0
set reach [ord::microns_to_dbu 150]
dict for {group names} $peers {
  set leaves [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if { $net ne "NULL" && ![dict exists $leaves $net] } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          dict set leaves $net [$iterm getInst]
        }
      }
    }
  }
  set waiting {}
  foreach entry $clocked {
    lassign $entry inst pin id
    if { $id != $group } {
      continue
    }
    set here [$inst getLocation]
    set best ""
    set best_distance $reach
    dict for {net driver} $leaves {
      set d [distance $here [$driver getLocation]]
      if { $d < $best_distance && [loads $net] < $fanout_limit } {
        set best $net
        set best_distance $d
      }
    }
    if { $best ne "" } {
      [$inst findITerm $pin] connect $best
    } else {
      lappend waiting [list $inst $pin]
    }
  }
  while { [llength $waiting] > 0 } {
    set seed [lindex $waiting 0]
    set here [[lindex $seed 0] getLocation]
    set order [lsort -integer -index 1 [lmap entry $waiting {
      list $entry [distance $here [[lindex $entry 0] getLocation]]
    }]]
    # A leaf takes the seed's nearest registers within the reach of 150 um
    # only: taken by count alone, the last leaf of filter A's new flops in
    # run route-9 held frame[4] 416 um from the other eight, and its 0.19 pF
    # of wire gave that flop 147 ps of clock slew at typical against
    # sign-off's 150.
    set near [lmap item $order { expr { [lindex $item 1] <= $reach ? $item : [continue] } }]
    set cluster [lmap item [lrange $near 0 [expr { $fanout_limit - 1 }]] { lindex $item 0 }]
    set waiting [lmap item [lrange $order [llength $cluster] end] { lindex $item 0 }]
    set x 0
    set y 0
    foreach entry $cluster {
      lassign [[lindex $entry 0] getLocation] ex ey
      incr x $ex
      incr y $ey
    }
    set centre [list [expr { $x / [llength $cluster] }] [expr { $y / [llength $cluster] }]]
    set best ""
    set best_distance ""
    dict for {net driver} $leaves {
      if { ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
        continue
      }
      set parent [[$driver findITerm A] getNet]
      set d [distance $centre [$driver getLocation]]
      if { [loads $parent] < $fanout_limit && ($best eq "" || $d < $best_distance) } {
        set best $driver
        set best_distance $d
      }
    }
    if { $best eq "" } {
      utl::error FLW 823 "no leaf buffer of clock group $group has room on its parent net"
    }
    set leaf [leaf_buffer [[$best findITerm A] getNet] [[$best getMaster] getName] [incr leaf_count] $centre]
    foreach entry $cluster {
      [[lindex $entry 0] findITerm [lindex $entry 1]] connect $leaf
    }
    utl::info FLW 824 "leaf [$leaf getName] beside [$best getName] takes [llength $cluster] clock pins"
  }
}

# Gated clocks of new clock gates get one level of leaf buffers.
foreach inst $added {
  if { [[$inst getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set gclk [[$inst findITerm GCLK] getNet]
  $gclk setSigType CLOCK
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] <= $fanout_limit } {
    continue
  }
  set sinks [lsort -command { apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr { $ay != $by ? $ay - $by : $ax - $bx }
  }} } $sinks]
  foreach iterm $sinks {
    $iterm disconnect
  }
  for { set first 0 } { $first < [llength $sinks] } { incr first $fanout_limit } {
    set cluster [lrange $sinks $first [expr { $first + $fanout_limit - 1 }]]
    set x 0
    set y 0
    foreach iterm $cluster {
      lassign [[$iterm getInst] getLocation] ex ey
      incr x $ex
      incr y $ey
    }
    set centre [list [expr { $x / [llength $cluster] }] [expr { $y / [llength $cluster] }]]
    set leaf [leaf_buffer $gclk sg13g2_buf_8 [incr leaf_count] $centre]
    foreach iterm $cluster {
      $iterm connect $leaf
    }
  }
}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" && [$net getSigType] ne "CLOCK" && ![$net isSpecial] } {
      $net setSigType CLOCK
    }
  }
}

# every input of a new cell must be driven
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      utl::error FLW 821 "[$inst getName] [[$iterm getMTerm] getName] is left open"
    }
  }
}

# worst slack at the new registers and gates and at the frozen registers
# whose input changed
foreach inst $added {
  switch -glob [[$inst getMaster] getName] {
    sg13g2_dfr* { lappend endpoints "[$inst getName]/D" }
    sg13g2_slgcp* { lappend endpoints "[$inst getName]/GATE" }
  }
}
proc report_eco_slack { } {
  global endpoints
  foreach kind {max min} {
    set worst ""
    set where ""
    foreach name $endpoints {
      set slack [get_property [sta::find_pin $name] slack_$kind]
      if { $slack ne "INF" && ($worst eq "" || $slack < $worst) } {
        set worst $slack
        set where $name
      }
    }
    utl::info FLW 831 "ECO endpoints, worst $kind slack $worst at $where"
  }
}

# new cells only: every frozen cell is locked while the legalizer runs
proc legalize { } {
  global block frozen
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $frozen $name] && [$inst getPlacementStatus] eq "PLACED"
         && [lindex [dict get $frozen $name] 0] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement -max_displacement {600 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize
utl::info FLW 825 "added [llength $added] cells ($tie_count ties, $leaf_count clock leaves) in [expr { [clock seconds] - $start }] s"

# timing of the change before repair
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_eco_slack

# A new clock gate hangs on a leaf of its peers above, like a register, and
# its registers then sit a gate and a leaf buffer below the leaf depth: on
# the ECO chip of run route-14 the STALE_A and STALE_B counters were clocked
# at 5.15 and 5.31 ns at slow in capture, against a mean of 4.006 ns over
# the capture port registers and 4.10 to 4.25 ns for the frozen counters,
# and 34 of them broke the port-register band of 1.2 ns. Each new gate's
# clock pin therefore moves up the path of cells above that leaf, to the
# net whose arrival at slow best matches the peers' mean arrival less the
# gate's own insertion (its registers' mean arrival less that of its clock
# pin, as read on the leaf), among the nets with room under the fanout
# limit that a buffer of the tree drives. The frozen gates sit so too,
# balanced by the tree builder ahead of their delay cells.
proc eco_arrival { name } {
  return [get_property [sta::find_pin $name] arrival_max_rise]
}
proc eco_mean { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [expr { $sum / [llength $values] }]
}
proc gate_sinks { gate } {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_buf_} [[$inst getMaster] getName]] } {
        lappend queue [[$inst findITerm X] getNet]
      } elseif { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}
set gate_moves {}
foreach gate $added {
  if { [[$gate getMaster] getName] ne "sg13g2_slgcp_1" } {
    continue
  }
  set clk [$gate findITerm CLK]
  set group ""
  foreach entry $clocked {
    if { [lindex $entry 0] eq $gate } {
      set group [lindex $entry 2]
    }
  }
  if { $group eq "" } {
    utl::error FLW 832 "new clock gate [$gate getName] has no peer group"
  }
  set peer_mean [eco_mean [lmap name [dict get $peers $group] {
    expr { [$block findInst $name] eq "NULL" ? [continue] : [eco_arrival "$name/CLK"] }
  }]]
  set sinks [gate_sinks $gate]
  if { [llength $sinks] == 0 } {
    utl::error FLW 833 "new clock gate [$gate getName] clocks no register"
  }
  set gate_name "[$gate getName]/CLK"
  set insertion [expr { [eco_mean [lmap name $sinks { eco_arrival $name }]] - [eco_arrival $gate_name] }]
  set target [expr { $peer_mean - $insertion }]
  set here [$gate getLocation]
  set net [$clk getNet]
  set best $net
  set best_error [expr { abs([eco_arrival $gate_name] - $target) }]
  set best_arrival [eco_arrival $gate_name]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      break
    }
    set arrival [eco_arrival "[$driver getName]/X"]
    if { $net ne [$clk getNet] && [loads $net] < $fanout_limit
         && [distance $here [$driver getLocation]] < $reach
         && abs($arrival - $target) < $best_error } {
      set best $net
      set best_error [expr { abs($arrival - $target) }]
      set best_arrival $arrival
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::info FLW 834 [format "new clock gate %s: peers' mean %.3f ns, insertion %.3f ns, clock pin at %.3f ns, target %.3f ns, joins %s at %.3f ns" \
    [$gate getName] $peer_mean $insertion [eco_arrival $gate_name] $target [$best getName] $best_arrival]
  if { $best ne [$clk getNet] } {
    $clk disconnect
    $clk connect $best
    lappend gate_moves $gate $sinks
  }
}
if { [llength $gate_moves] > 0 } {
  read_parasitics
  foreach {gate sinks} $gate_moves {
    set values [lmap name $sinks { eco_arrival $name }]
    utl::info FLW 835 [format "new clock gate %s: its %d registers at %.3f to %.3f ns at slow" \
      [$gate getName] [llength $sinks] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# The resizer may change only the new logic and the nets whose pins changed,
# so every other net is held, and every frozen cell on held nets alone. A
# frozen cell on a changed net stays free, since the resizer stops when it
# must buffer in front of a held load (RSZ-3006).
proc net_changed { net } {
  global pins
  set name [$net getName]
  return [expr { ![dict exists $pins $name]
    || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]] }]
}
set held_nets {}
set free_insts [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net isDoNotTouch] } {
    continue
  }
  if { [net_changed $net] } {
    foreach iterm [$net getITerms] {
      dict set free_insts [$iterm getInst] 1
    }
  } else {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if { [dict exists $frozen [$inst getName]] && ![dict exists $free_insts $inst] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
utl::info FLW 830 "resizer holds [llength $held_nets] nets and [llength $held_insts] cells"
set_dont_use $::env(DONT_USE_CELLS)
# Liberty allows 2.5 ns of slew at the slow corner, and new nets that the
# first round left at 1.3 to 2.3 ns cost the merge's and the registers' read
# paths up to 1.9 ns each (run eco-2), so the new and changed nets are
# buffered to a tighter share of the limit.
log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 20
# Pin swaps, clones and buffer removal reconnect loads onto held nets
# (ODB-0373), so only sizing and buffering are used.
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
log_cmd repair_timing -setup -verbose -max_passes $::env(ECO_SETUP_PASSES) -repair_tns 100 {*}$moves
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$moves
report_eco_slack
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
legalize

# figures of the change
set added_count 0
set resized 0
set moved 0
set standard 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $frozen $name] } {
    incr added_count
    continue
  }
  lassign [dict get $frozen $name] master x y orient
  if { [$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "CORE" } {
    incr standard
    if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
      incr moved
    }
  }
  if { [[$inst getMaster] getName] ne $master } {
    incr resized
  }
}
set gone [expr { [dict size $frozen] - ([llength [$block getInsts]] - $added_count) }]
utl::info FLW 826 [format "cells added %d, removed %d, resized %d, frozen standard cells moved %d of %d (%.2f%%)" \
  $added_count $gone $resized $moved $standard [expr { 100.0 * $moved / $standard }]]
if { $moved > 0.03 * $standard } {
  utl::error FLW 827 "frozen standard cells moved past 3%"
}

# ECO_PLACE_ONLY=1 stops here, to judge the placement before routing
if { [env_var_equals ECO_PLACE_ONLY 1] } {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_place.odb
  exit
}

# wires of changed nets
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set stale [net_changed $net]
  foreach iterm [$net getITerms] {
    if { $stale } {
      break
    }
    set name [[$iterm getInst] getName]
    set now [list [[[$iterm getInst] getMaster] getName] {*}[[$iterm getInst] getLocation] [[$iterm getInst] getOrient]]
    set stale [expr { ![dict exists $frozen $name] || [dict get $frozen $name] ne $now }]
  }
  if { $stale } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1 && ![dict exists $pins [$net getName]] } {
    incr rerouted
  }
}
utl::info FLW 828 "nets rerouted $rerouted"

# A plain global route round: only nets without wires are routed, and an
# incremental round ran its maze router for over 20 minutes on this chip
# (flow/route_repair.tcl).
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_iterations 30 -allow_congestion -verbose
log_cmd detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt

# The routed chip is written before the antenna rounds, which
# eco/eco_finish.tcl runs, so that they can be run again without an hour of
# routing.
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_5_eco_route.sdc
