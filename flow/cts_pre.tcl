# The macro clock pins are taken off their clock nets while the register
# trees are built, and put back after, on taps that lead the registers at the
# macro pins (flow/cts_post.tcl).
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { ![regexp {^[AB]_CLK$} $pin] || $net eq "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 601 "[llength $::macro_clock_pins] macro clock pins held out of the clock trees"

# The receive regions have kept the strip's logic in the strip through
# placement. The legalizer keeps every cell of no group out of a region, so a
# tree buffer that lands among the strip's flops next to a window macro finds
# no row within reach (DPL-0036). The regions are removed before the tree is
# built, and the strip's cells stay where placement put them.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" } {
    continue
  }
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# core_clk trunk and taps, built ahead of the leaf trees
source [file join [file dirname [info script]] clock_trunk.tcl]
