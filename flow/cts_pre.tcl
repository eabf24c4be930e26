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

# From the tree on, the receive regions also admit cells of no group, so that
# clock and repair buffers can be legalized inside the strip. The regions' own
# cells stay bound to them.
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
}
