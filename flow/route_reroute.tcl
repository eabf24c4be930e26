source $::env(SCRIPTS_DIR)/load.tcl
set from base
if { [info exists ::env(REPAIR_FROM)] } {
  set from $::env(REPAIR_FROM)
}
load_design 5_5_held.odb ../$from/[expr { $from eq "base" ? "6_final.sdc" : "6_1_fill.sdc" }]
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/routed_cells.tcl

# wires of changed nets
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set name [$net getName]
  set stale [expr { ![dict exists $pins $name]
    || [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]] }]
  foreach iterm [$net getITerms] {
    if { $stale } {
      break
    }
    set inst [$iterm getInst]
    set was [dict get $routed [$inst getName]]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set stale [expr { $was ne $now }]
  }
  if { $stale } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 701 "$changed nets lose their wires for rerouting"

# The global router routes only nets without wires. An incremental round
# (-start_incremental before the repairs, -end_incremental here) ran its maze
# router for over 20 minutes on route-1's database, with or without a first
# global route, so the changed nets are routed in a plain round instead.
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -congestion_iterations 30 -allow_congestion -verbose
log_cmd detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_6_reroute_drc.rpt

# antennas
set rounds 0
while { [check_antennas] && $rounds < 4 } {
  repair_antennas
  log_cmd detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/5_6_reroute_drc.rpt
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_6_reroute_antennas.log

filler_placement $::env(FILL_CELLS)

# global_connect skips a dont_touch cell, so the kept cells are released while
# the supplies are tied, the vid_clk delay cells of the tree stage among them
set kept_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
    lappend kept_cells $inst
  }
}
global_connect
foreach inst $kept_cells {
  $inst setDoNotTouch 1
}
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
