# hold cells by the pin they delay, read from a database:
#   openroad -no_init -exit scripts/hold_cells.tcl  (ODB in the environment)
read_db $::env(ODB)
set block [ord::get_db_block]

set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total

  # follow the string of hold cells to the pins it ends on
  set pending [list [[$inst findITerm Y] getNet]]
  set ends {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match hold* [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend ends $iterm
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
  }
  set kinds {}
  foreach end $ends {
    if {$end eq "port"} {
      lappend kinds port
    } elseif {[[[$end getInst] getMaster] isBlock]} {
      lappend kinds macro
    } else {
      lappend kinds [[$end getMTerm] getName]
    }
  }
  set kind [join [lsort -unique $kinds] +]
  if {$kind eq ""} {
    set kind none
  }
  dict incr counts $kind
}

puts "hold cells: $total"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "hold cells: %-24s %6d" $kind $count]
}
