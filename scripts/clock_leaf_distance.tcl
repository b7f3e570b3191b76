# Distance from each register clock pin to the driver of its clock net (a
# leaf buffer or a clock gate), Manhattan between the two pins, on a
# database after the clock tree:
#   ODB=... [LIMIT=50] [SHOW=20] openroad -no_init -no_splash -exit scripts/clock_leaf_distance.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 50}]
set show [expr {[info exists ::env(SHOW)] ? $::env(SHOW) : 20}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# the clock gate above a net, through buffers and inverters
proc gate_above {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "-"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return "-"
    }
    set net $input
  }
  return "-"
}

# register clock pins and their drivers
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [drives_clock $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found dx dy
    lappend pins [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $driver]
  }
}
set pins [lsort -real -decreasing -index 0 $pins]

# leaves: sink count and the box of their sinks
proc leaf_summary {net} {
  set count 0
  set box {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr count
    lassign [$iterm getAvgXY] found x y
    if {![llength $box]} {
      set box [list $x $y $x $y]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  return [list $count [format "(%.1f %.1f)-(%.1f %.1f)" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]]
}

set over_limit 0
set over_30 0
foreach entry $pins {
  set far [microns [lindex $entry 0]]
  if {$far > $limit} {
    incr over_limit
  }
  if {$far > 30} {
    incr over_30
  }
}
puts [format "leaf distance: %d register clock pins, worst %.1f um, %d over 30 um, %d over %g um" \
  [llength $pins] [microns [lindex $pins 0 0]] $over_30 $over_limit $limit]

foreach entry [lrange $pins 0 [expr {$show - 1}]] {
  lassign $entry far iterm driver
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  lassign [$driver getAvgXY] found dx dy
  lassign [leaf_summary $net] fanout box
  puts [format "leaf distance: %.1f um %s/%s at (%.1f %.1f) on %s, driver %s (%s) at (%.1f %.1f), fanout %d, sinks %s, gate %s" \
    [microns $far] [[$iterm getInst] getName] [[$iterm getMTerm] getName] [microns $x] [microns $y] \
    [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [microns $dx] [microns $dy] \
    $fanout $box [gate_above $net]]
}
