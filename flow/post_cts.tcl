set block [ord::get_db_block]

# register clock pins far from their leaf
# The tree builder closes a leaf on its buffer's load alone and never on
# distance, so a leaf can end with a register 40 to 55 um from its buffer
# (run cts-leaves). A register clock pin more than 30 um from its leaf
# buffer moves to the nearest leaf of the same clock whose buffer is at
# most half as far. Clock gates keep their leaf.
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root] && [$net getFirstOutput] ne "NULL"} {
    dict lappend leaves $root $net
  }
}
set moves {}
dict for {root nets} $leaves {
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK" || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$far <= 30 * $dbu} {
        continue
      }
      set best NULL
      set nearest $far
      foreach other $nets {
        lassign [[$other getFirstOutput] getAvgXY] found ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $nearest} {
          set best $other
          set nearest $distance
        }
      }
      if {$best ne "NULL" && 2 * $nearest <= $far} {
        lappend moves $iterm $best
        puts [format "cts: clock pin %s/%s from %s (%.1f um) to %s (%.1f um)" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
          [expr {double($far) / $dbu}] [$best getName] [expr {double($nearest) / $dbu}]]
      }
    }
  }
}
foreach {iterm net} $moves {
  $iterm disconnect
  $iterm connect $net
}
puts "cts: [expr {[llength $moves] / 2}] register clock pins moved to a nearer leaf"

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
# store's clock gates. Each macro is clocked through a buffer of its own,
# placed at its clock pin, from the tree net that clocks the gate of most of
# those registers: the macro then captures about one gate and its subtree
# before they launch, so its 50 ps of hold is met by that lead rather than
# by hold buffers. The two macros of a store share that gate, so without the
# buffer the far one of the pair took 80 um of wire on its 25 fF pin and
# came 56 ps late (a trial on the database of the run full-flat). The lead
# costs only the short paths from the registers into the macro. The run full-flat
# took the nearest net of matching arrival within 80 um, and its macros'
# clocks arrived up to 120 ps after their registers' at the fast corner,
# 67 ps of it on the wire.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    return ""
  }
  return $arrival
}

# the net on the CLK pin of the clock gate above a register, through the
# gate's subtree of buffers
proc gate_clock_net {register} {
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# registers that feed a macro's inputs, their mean clock arrival and the
# gate clock net that most of them share
proc macro_launch {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend inputs [get_pins -of_objects [get_nets [[$iterm getNet] getName]] -filter "direction == output"]
    }
  }
  set total 0.0
  set count 0
  set votes [dict create]
  foreach start [get_fanin -to [lsort -unique $inputs] -startpoints_only -flat] {
    set cell [get_cells -of_objects $start]
    set register [sta::sta_to_db_inst $cell]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$register eq "NULL" || ![llength $clock_pin]} {
      continue
    }
    set arrival [pin_arrival $clock_pin]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
    set net [gate_clock_net $register]
    if {$net ne ""} {
      dict incr votes [$net getName]
    }
  }
  if {!$count || ![dict size $votes]} {
    error "cts: no gated register feeds [$inst getName]"
  }
  set best ""
  set most 0
  dict for {net n} $votes {
    if {$n > $most} {
      set best $net
      set most $n
    }
  }
  return [list [expr {$total / $count}] $count [[ord::get_db_block] findNet $best] $most]
}

set ::eaw_macro_targets {}
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach {pin root} $::eaw_macro_clocks {
  set inst [$pin getInst]
  lassign [macro_launch $inst] target registers net votes
  set index [llength $::eaw_macro_targets]
  set buffer [odb::dbInst_create $block $macro_buffer macro_clkbuf_$index]
  set leaf [odb::dbNet_create $block macro_clknet_$index]
  $leaf setSigType CLOCK
  lassign [$pin getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  lappend ::eaw_macro_targets $pin $target $registers [$net getName] $votes
}
detailed_placement
estimate_parasitics -placement
foreach {pin target registers net votes} $::eaw_macro_targets {
  set inst [$pin getInst]
  set arrival [pin_arrival [get_pins [get_full_name [get_cells [$inst getName]]]/clk]]
  puts [format "cts: %s clocked from %s (the gate of %d of its %d launching registers), at %.1f ps against %.1f ps at the registers" \
    [$inst getName] $net $votes $registers $arrival $target]
}

source $::env(EAW_ROOT)/flow/balance_clocks.tcl

# constraints against the built tree
# Port budgets count from the mean clock arrival at the registers, which
# the SDC measures only once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(EAW_SDC)
estimate_parasitics -placement

# hold cells
# The platform bars every *xp* cell, the delay cells among them. With
# BUFx2 alone the repair of run frozen-outline stopped at the buffer limit
# (RSZ-0060) with -39 ps left at the fast corner; with HB1xp67 to HB4xp67
# free it met a 10 ps margin with 4,224 buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

repair_timing_helper
detailed_placement
check_placement -verbose
