# Parasitics of a session that reads the extraction of the chip that its
# round starts from, after an earlier session of the round has changed the
# chip: the extraction, with the placement estimate of every net that it
# lacks or whose pins have changed since (flow/spef_merge.py). read_spef
# replaces the placement estimate of every net, so a net that the round
# created had no wire at all: in run route-11's ECO chip, the last round's
# new buffer on the scan-in link to u_spi/wr_data[2] SCD drove 1.2 mm to the
# flop with no wire delay in the shift session, where sign-off read 0.26 ns
# more of the link's delay at the fast corner. A net whose pins changed
# keeps an extracted network that no longer matches them. The changed nets
# are those whose pins differ from the round's snapshot of the routed chip
# (routed_cells.tcl, written by the round's first session). The estimate is
# written for each corner of the session and merged into that corner's copy
# of the extraction in RESULTS_DIR/parasitics.
set ::read_extraction_dir [file dirname [file normalize [info script]]]
proc read_round_extraction { } {
  set dir $::env(RESULTS_DIR)/parasitics
  set snapshot $::env(RESULTS_DIR)/routed_cells.tcl
  if { ![file readable $snapshot] } {
    utl::error FLW 871 "no snapshot of the routed chip: $snapshot"
  }
  source $snapshot
  set changed_file $dir/changed_nets.txt
  set stream [open $changed_file w]
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { [dict exists $pins $name]
         && [dict get $pins $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]] } {
      puts $stream $name
      incr changed
    }
  }
  close $stream
  utl::info FLW 872 "$changed nets with changed pins take the placement estimate"
  estimate_parasitics -placement -spef_file $dir/estimate.spef
  foreach corner [sta::scenes] {
    set spef $dir/$corner.spef
    set estimate $dir/estimate_$corner.spef
    set merged $dir/${corner}_merged.spef
    if { ![file readable $estimate] } {
      utl::error FLW 870 "no placement estimate for corner $corner: $estimate"
    }
    puts [exec python3 $::read_extraction_dir/spef_merge.py $spef $estimate $merged $changed_file]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $merged] 1]
    read_spef -corner $corner $merged
    utl::info FLW 865 "extraction read for corner $corner: $merged"
    sta::set_path_divider /
  }
}
