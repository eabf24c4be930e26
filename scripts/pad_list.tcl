set odb_file build/flow/results/ihp-sg13g2/oystercatcher/base/6_final.odb
if {[info exists ::env(ODB_FILE)]} {
  set odb_file $::env(ODB_FILE)
}
set interface_file doc/interface.rst
if {[info exists ::env(INTERFACE_FILE)]} {
  set interface_file $::env(INTERFACE_FILE)
}
set failures 0

proc verdict {ok name text} {
  puts [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}

proc finish {} {
  puts [expr {$::failures ? "PAD_LIST FAIL" : "PAD_LIST PASS"}]
  exit [expr {$::failures ? 1 : 0}]
}

foreach file [list $odb_file $interface_file] {
  if {![file readable $file]} {
    verdict 0 input "cannot read $file"
    finish
  }
}

# pad table of the interface chapter
# A row reads "``rxb_data[0]`` to ``rxb_data[5]``" for a run of bus bits, and
# the count in the side's heading must agree with the expanded list.
set documented {}
set listed {}
set in_section 0
set side ""
set channel [open $interface_file]
foreach line [split [read $channel] \n] {
  if {[string match "Pads in ball-side order*" $line]} {
    set in_section 1
    continue
  }
  if {!$in_section} {
    continue
  }
  if {[regexp {^[A-Z][a-z]} $line] && $side ne ""} {
    break
  }
  if {[regexp {^\s+\* - (West|East|North|South) \((\d+)\)} $line -> name count]} {
    set side [string tolower $name]
    dict set listed $side $count
    dict set documented $side {}
    continue
  }
  if {$side eq ""} {
    continue
  }
  foreach token [regexp -all -inline {``[^`]+``|\mto\M} $line] {
    if {$token eq "to"} {
      dict lappend documented $side to
      continue
    }
    set name [string trim $token `]
    set names [dict get $documented $side]
    if {[lindex $names end] eq "to"} {
      set first [lindex $names end-1]
      if {![regexp {^(\w+)\[(\d+)\]$} $first -> bus low] || ![regexp {^(\w+)\[(\d+)\]$} $name -> last_bus high]
          || $bus ne $last_bus || $high <= $low} {
        verdict 0 "interface table" "unreadable range $first to $name"
        finish
      }
      set names [lrange $names 0 end-1]
      for {set bit [expr {$low + 1}]} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
      dict set documented $side $names
    } else {
      dict lappend documented $side $name
    }
  }
}
close $channel
foreach side {west east north south} {
  if {![dict exists $documented $side]} {
    verdict 0 "interface table" "no $side row in $interface_file"
    finish
  }
  set names [dict get $documented $side]
  verdict [expr {[llength $names] == [dict get $listed $side]}] "interface table $side" \
    "[llength $names] pads listed, heading says [dict get $listed $side]"
}

# pads in the database, by side and position
# West and east rows run from south to north, north and south rows from west
# to east, as in the table.
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
set placed {west {} east {} north {} south {}}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  if {![$inst isPlaced]} {
    verdict 0 "pad [$inst getName]" "not placed"
    continue
  }
  set box [$inst getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend placed $side [list $along $inst]
}

# Expected signal pads per side, from the package's ball map. The supply pads
# of a side are counted apart from its signals.
set package {
  west  {signals 40 supplies 6 ports {rxa_* rxb_*}}
  east  {signals 22 supplies 6 ports {vid_data* vid_clk pix_clk}}
  north {signals 6 supplies 4 ports {spi_sclk spi_cs_n spi_mosi spi_miso irq frame_pulse}}
  south {signals 4 supplies 4 ports {core_clk rst_n scan_en test_mode}}
}
set supply_masters {
  vdd sg13g2_IOPadVdd vss sg13g2_IOPadVss iovdd sg13g2_IOPadIOVdd iovss sg13g2_IOPadIOVss
}
set total 0

foreach side {west east north south} {
  set rows [lsort -integer -index 0 [dict get $placed $side]]
  set names [dict get $documented $side]
  set signals 0
  set supplies 0
  set wrong {}
  puts "$side row, [llength $rows] pads"
  set position 0
  foreach row $rows expected $names {
    incr position
    if {$row eq ""} {
      lappend wrong "$position: missing $expected"
      continue
    }
    lassign $row along inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    puts [format "  %2d %-22s %-22s %9.1f um" $position $name $master [ord::dbu_to_microns $along]]
    set expected_inst ""
    if {$expected ne ""} {
      set expected_inst "u_pad_[regsub {\[(\d+)\]$} $expected {_\1}]"
    }
    if {$name ne $expected_inst} {
      lappend wrong "$position: $name, table has [expr {$expected eq "" ? "none" : $expected}]"
      continue
    }
    if {[regexp {^(vdd|vss|iovdd|iovss)_} $expected -> kind]} {
      incr supplies
      if {$master ne [dict get $supply_masters $kind]} {
        lappend wrong "$position: $name is $master"
      }
      continue
    }

    # a signal pad must carry its own port on the pad pin
    incr signals
    set on_pin ""
    set pad_net [[$inst findITerm pad] getNet]
    if {$pad_net ne "NULL"} {
      foreach bterm [$pad_net getBTerms] {
        set on_pin [$bterm getName]
      }
    }
    set allowed 0
    foreach pattern [dict get $package $side ports] {
      if {[string match $pattern $expected]} {
        set allowed 1
      }
    }
    if {$on_pin ne $expected || !$allowed} {
      lappend wrong "$position: $name carries [expr {$on_pin eq "" ? "no port" : $on_pin}] on the $side side"
      continue
    }
    set cell sg13g2_IOPadIn
    if {[[$block findBTerm $on_pin] getIoType] eq "OUTPUT"} {
      set cell [expr {[string match vid_* $on_pin] ? "sg13g2_IOPadOut30mA" : "sg13g2_IOPadOut16mA"}]
    }
    if {$master ne $cell} {
      lappend wrong "$position: $name is $master, not $cell"
    }
  }
  incr total [llength $rows]
  set ok [expr {[llength $wrong] == 0 && $signals == [dict get $package $side signals]
    && $supplies == [dict get $package $side supplies]}]
  verdict $ok "$side row" [format "%d signal pads (%d), %d supply pads (%d), out of order or wrong: %s" \
    $signals [dict get $package $side signals] $supplies [dict get $package $side supplies] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "none"}]]
}
verdict [expr {$total == 92}] "pad count" "$total pads placed (92)"

finish
