foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      utl::error FLW 301 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
