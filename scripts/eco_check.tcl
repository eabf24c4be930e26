proc stop {reason} {
  puts $reason
  puts FAIL
  exit 1
}

proc load {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    stop "cannot read $variable $path"
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    stop "cannot read $path: $message"
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || $chip eq ""} {
    stop "$path holds no chip"
  }
  return [$chip getBlock]
}

# Fillers, decap and the pad ring's spacers are left out. Taps, tie cells and
# antenna diodes count as standard cells, because the ECO has no reason to
# move them either.
proc kind {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match PAD* $type] || $type eq "COVER" || [string match ENDCAP_* $type]} {
    return pad
  }
  if {[$master isFiller] || [string match *decap* $name] || [string match *fill* $name]} {
    return fill
  }
  if {[string match CORE* $type]} {
    return cell
  }
  return other
}

proc place {inst} {
  return "[$inst getLocation] [$inst getOrient]"
}

proc box {block rect} {
  set units [$block getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f um" {*}[lmap value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {expr {double($value) / $units}}]]
}

set start [load START_ODB]
set final [load ODB_FILE]
set verdict PASS

# outline
set die_start [box $start [$start getDieArea]]
set die_final [box $final [$final getDieArea]]
set core_start [box $start [$start getCoreArea]]
set core_final [box $final [$final getCoreArea]]
puts "die: frozen $die_start, now $die_final"
puts "core: frozen $core_start, now $core_final"
if {$die_start ne $die_final || $core_start ne $core_final} {
  puts "outline changed"
  set verdict FAIL
}

# frozen instances against the final ones
set counts [dict create]
foreach group {cell macro pad fill other} {
  foreach figure {frozen kept moved removed resized} {
    dict set counts $group $figure 0
  }
}
set shown 0
foreach inst [$start getInsts] {
  set group [kind $inst]
  dict with counts $group {incr frozen}
  set name [$inst getName]
  set now [$final findInst $name]
  if {$now eq "NULL" || $now eq ""} {
    dict with counts $group {incr removed}
    set change "removed"
  } elseif {[place $now] ne [place $inst]} {
    dict with counts $group {incr moved}
    set change "moved from [place $inst] to [place $now]"
  } else {
    dict with counts $group {incr kept}
    set change ""
  }
  if {$now ne "NULL" && $now ne "" && [[$now getMaster] getName] ne [[$inst getMaster] getName]} {
    dict with counts $group {incr resized}
  }
  if {$change ne "" && $group in {macro pad other}} {
    puts "$group $name [[$inst getMaster] getName] $change"
  } elseif {$change ne "" && $group eq "cell" && $shown < 10} {
    puts "cell $name [[$inst getMaster] getName] $change"
    incr shown
  }
}

set added 0
foreach inst [$final getInsts] {
  if {[kind $inst] eq "cell" && [$start findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}

# figures
set cells [dict get $counts cell]
set frozen_cells [dict get $cells frozen]
if {$frozen_cells == 0} {
  stop "the frozen database has no standard cells"
}
set kept_percent [expr {100.0 * [dict get $cells kept] / $frozen_cells}]
set limit_percent 97.0
puts [format "standard cells: %d frozen, %d in place (%.2f%%, at least %.0f%%), %d moved, %d removed, %d resized, %d added" \
  $frozen_cells [dict get $cells kept] $kept_percent $limit_percent [dict get $cells moved] \
  [dict get $cells removed] [dict get $cells resized] $added]
if {$kept_percent < $limit_percent} {
  set verdict FAIL
}

foreach group {macro pad} {
  set figures [dict get $counts $group]
  set frozen_count [dict get $figures frozen]
  puts [format "%ss: %d frozen, %d in place, %d moved, %d removed, %d of another master" $group $frozen_count \
    [dict get $figures kept] [dict get $figures moved] [dict get $figures removed] [dict get $figures resized]]
  if {$frozen_count == 0 || [dict get $figures kept] != $frozen_count || [dict get $figures resized] > 0} {
    set verdict FAIL
  }
}

# an instance of a class that the check does not know is reported and fails
set other [dict get $counts other frozen]
if {$other > 0} {
  puts "$other frozen instances of no known class"
  set verdict FAIL
}
puts "fill and decap: [dict get $counts fill frozen] frozen, not compared"

puts $verdict
exit [expr {$verdict eq "PASS" ? 0 : 1}]
