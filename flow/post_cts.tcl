set block [ord::get_db_block]

# nets of a clock tree below its root
proc tree_nets {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# macro clock pins onto the register tree
# A macro's inputs come from its store's registers, which sit behind the
# store's clock gates and see the tree's arrival there. Each macro takes the
# net of its own ungated tree, within 80 um of its clock pin, whose arrival
# comes nearest 15 ps before the mean arrival at those registers: the macro
# then captures about when they launch, and its 50 ps of hold is met by a
# few buffers an input rather than by the whole skew between the trees. A
# nearer net is preferred at 0.2 ps a micron.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# mean clock arrival at the registers that feed a macro's inputs
proc launch_arrival {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"]
    }
  }
  set clocks {}
  foreach start [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat] {
    set start_inst [get_cells -of_objects $start]
    set clock_pin [get_pins -quiet [get_full_name $start_inst]/CLK]
    if {[llength $clock_pin]} {
      lappend clocks $clock_pin
    }
  }
  set total 0.0
  set count 0
  foreach pin [lsort -unique $clocks] {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clocked register feeds [$inst getName]"
  }
  return [list [expr {$total / $count}] $count]
}

foreach {pin root} $::eaw_macro_clocks {
  set inst [$pin getInst]
  lassign [launch_arrival $inst] target registers
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_cost 1e12
  set best_arrival 0.0
  foreach net [tree_nets $root] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    if {$distance > 80.0} {
      continue
    }
    set arrival [pin_arrival [get_pins [get_full_name [get_cells [[$driver getInst] getName]]]/[[$driver getMTerm] getName]]]
    if {$arrival eq ""} {
      continue
    }
    set cost [expr {abs($arrival - ($target - 15.0)) + 0.2 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "cts: no tree net within 80 um of [$inst getName]"
  }
  $pin connect $best
  puts [format "cts: %s clocked from %s at %.1f ps, its %d launching registers at %.1f ps" \
    [$inst getName] [$best getName] $best_arrival $registers $target]
}
estimate_parasitics -placement

source $::env(EAW_ROOT)/flow/balance_clocks.tcl

# constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(EAW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
