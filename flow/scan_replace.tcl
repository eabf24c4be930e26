set block [ord::get_db_block]
set db [ord::get_db]

set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# scan enable, the core side of the scan_en pad
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  error "scan_replace: no scan_en port"
}
set scan_en_pad ""
foreach iterm [[$scan_en_port getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set scan_en_pad [$iterm getInst]
  }
}
if {$scan_en_pad eq ""} {
  error "scan_replace: no pad cell on the scan_en port"
}
set scan_enable [[$scan_en_pad findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en_core]
  [$scan_en_pad findITerm p2c] connect $scan_enable
}

# flops to replace
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    lappend flops $inst
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    error "scan_replace: [$inst getName] is a $master, which has no scan twin"
  }
}

# The kit's flops and their twins differ in pin count, so swapMaster refuses
# them. Each flop is rebuilt under its own name with the same connections.
set replaced 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if {$module ne "NULL" && $module ne [$block getTopModule]} {
    $module addInst $scan
  }
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$status ni {NONE UNPLACED}} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr replaced
}

puts "scan_replace: $replaced flops replaced by scan flops, enable on [$scan_enable getName]"
