# ECO on the routed database: setup and hold repair on sign-off's parasitics.
# Hold buffers go in among the routed cells, which stay where they are, and
# only the nets whose pins changed are routed again. Run through the flow's
# environment, which gives the corners, the libraries and the router's
# settings:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run RUN_SCRIPT=flow/eco/hold.tcl \
#     ECO_IN=routed.odb ECO_OUT=edited.odb ECO_SPEF=parasitics.spef [HOLD_ECO_MARGIN=5] [ECO_HOLD=1]
# ECO_OUT has the edits and their global routes; flow/eco/route.tcl routes it.

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(EAW_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
# The RVT cells for hold (below): their abstracts join the database and the
# flow's environment gives their timing (ASAP7_USE_VT with RVT, from make).
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
if {![llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_R]]} {
  error "eco: no RVT timing; run with ASAP7_USE_VT listing RVT"
}
# sign-off's parasitics, read ahead of the SDC as sign-off does, since the
# port budgets take the clock arrival when they are read
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
read_sdc $::env(EAW_ROOT)/constraints/eaw_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# delay cells for hold, as after the tree (flow/post_cts.tcl)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set block [ord::get_db_block]

proc hold_summary {label} {
  foreach corner $::env(CORNERS) {
    set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "eco: %s %s hold worst %.1f ps, %d endpoints below 0" $label $corner $worst [llength $paths]]
  }
}
# Register clock pins above the leaves
# In run signoff-1.4 the tree left u_l1f.clear_q on the net that drives nine
# leaf buffers across 100 um, and its clock pin saw 87.5 ps of slew at TT
# (limit 60). A register clock pin on a net that also drives clock buffers
# moves to the output net of the nearest of those buffers, one buffer later.
# The move is made here for the repairs below, which must see the later
# clock (moved after them, that pin's scan input missed hold by 7.7 ps at
# FF), and undone before the database is written: flow/eco/route.tcl makes
# it on the routed database with the moves below.

# A clock gate stays where the tree put it: moving it would move the
# arrival at every register behind it.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set trunk_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[drives_clock $inst]} {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$buffers eq {} || $registers eq {}} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set best NULL
    foreach buffer $buffers {
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [$output getAvgXY] found ox oy
          set d [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$best eq "NULL" || $d < $nearest} {
            set best [$output getNet]
            set nearest $d
          }
        }
      }
    }
    lappend trunk_moves [list $iterm $net $best $nearest [llength $buffers]]
  }
}
foreach move $trunk_moves {
  lassign $move iterm old new
  $iterm disconnect
  $iterm connect $new
}

hold_summary before

# repair
set margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 5}]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
# Hold buffers need the detailed router, whose first pass on this routed
# database reworks the whole die: in run closure-2-eco it took 54 minutes
# and left 3,073 violations for passes that took 43 to 70 minutes each in
# the flow's own route. Without them (ECO_HOLD=0, the default) the ECO keeps
# only the swaps that leave every routing shape in place, and reverts any
# other resize of the setup repair. Unless a slew fix or a delay cell below
# touches a net, it also leaves out the end of the incremental global route,
# which takes the wires off every net of a swapped cell (41 nets for 14 swaps
# in run closure-2-eco). Its start stays:
# without it the global router's callback on each swap crashes (signal 11
# in grt::GlobalRouter::addDirtyNet).
set hold_eco [expr {[info exists ::env(ECO_HOLD)] ? $::env(ECO_HOLD) : 0}]
global_route -start_incremental
# Run closure-2 missed setup at SS by 12.5 ps on 5 endpoints on its routed
# wires, so setup is repaired first, with the same margin for the rerouted
# nets. Buffering needs the global routes of every net, which a routed
# database read afresh does not have (RSZ-0074), so setup is repaired by
# sizing, threshold swaps and pin swaps only.
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose

# A threshold swap keeps every shape on the routing and cut layers (the
# masters differ only in their implant layers), so its nets keep their wires
# and need no router.
proc routing_shapes {master} {
  set s [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend s [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] in {ROUTING CUT}} {
      lappend s [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  return $s
}

# Hold by threshold swaps
# The last hold misses of run signoff-closure-2 (-9.3 ps at FF on 10
# address and write-enable inputs of two macros) lie on paths with about
# 600 ps of setup slack at SS, behind a macro clock that arrives 93 ps after
# the launching registers' clock. The kit's RVT cells have the same routing
# shapes as their LVT and SLVT twins (0 of 212 pairs differ) and are slower,
# so a cell of such a path moved to RVT delays the data with every wire left
# in place. A cell is moved only when the setup slack through it at the
# slow corner is at least HOLD_SWAP_SETUP_GUARD (100 ps), since RVT at SS
# is about 40% slower; the combinational cells of a path go first and its
# launching register only when they are not enough.
proc rvt_twin {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> stem]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin eq "NULL" || [routing_shapes $master] ne [routing_shapes $twin]} {
    return NULL
  }
  return $twin
}
proc hold_by_threshold {margin} {
  set guard [expr {[info exists ::env(HOLD_SWAP_SETUP_GUARD)] ? $::env(HOLD_SWAP_SETUP_GUARD) : 100}]
  set swaps 0
  foreach tier {combinational register} {
    for {set round 1} {$round <= 6} {incr round} {
      # The paths' output pins are listed first: a path found before a
      # swap is stale after it (reading its points then crashed).
      set outputs {}
      foreach corner $::env(CORNERS) {
        foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
          set start_cell [get_cells -quiet -of_objects [get_property $path startpoint]]
          set start [expr {[llength $start_cell] ? [get_full_name $start_cell] : ""}]
          foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} {
              lappend outputs [list [get_full_name $pin] $start]
            }
          }
        }
      }
      set changed 0
      foreach output [lsort -unique $outputs] {
        lassign $output pin_name start
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} {
          puts "eco: no pin $pin_name"
          continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || ($tier eq "register") != ([get_full_name $cell] eq $start)} {
          continue
        }
        set twin [rvt_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
          continue
        }
        # A pin with no setup check in func, such as a scan_in buffer, which
        # only shift times at 100 MHz, may be slowed too: in run grade-2 the
        # first SI pin of a chain missed hold at FF by 0.9 ps behind one.
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $guard} {
          continue
        }
        # A register also keeps its own setup check's slack.
        set tight 0
        if {$tier eq "register"} {
          foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set slack [get_property $input slack_max]
            if {$slack ne "INF" && $slack < $guard} {
              set tight 1
            }
          }
        }
        if {$tight} {
          continue
        }
        puts [format "eco: %s %s to %s for hold (setup %s ps through it)" \
                [$inst getName] [[$inst getMaster] getName] [$twin getName] \
                [expr {$setup eq "INF" ? "unchecked" : [format %.1f $setup]}]]
        replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
        incr changed
        incr swaps
      }
      if {!$changed} {
        break
      }
    }
  }
  puts "eco: $swaps threshold swaps to RVT for hold"
  hold_summary "after RVT swaps"
  report_worst_slack -max -digits 1
}

if {!$hold_eco} {
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set old [lindex [dict get $before $name] 0]
    if {$old ne [$inst getMaster] && [routing_shapes $old] ne [routing_shapes [$inst getMaster]]} {
      puts "eco: [$inst getName] back from [[$inst getMaster] getName] to [$old getName]"
      $inst swapMaster $old
      incr reverted
    }
  }
  puts "eco: $reverted resizes of the setup repair reverted"
  report_worst_slack -max -digits 1
  hold_by_threshold $margin
} else {
  repair_timing -hold -hold_margin $margin -setup_margin 0 -repair_tns 100 -max_buffer_percent 5 -verbose
}

# endpoints left by the repair
# The buffer repair leaves some scan hops driven straight from a flop's
# output (RSZ-0066), and the swaps can leave a pin they cannot reach (run
# signoff-1.5: a macro address pin at -1.2 ps at FF), so a delay cell goes in
# front of each pin still below zero whose setup slack covers it.
set patched 0
foreach round {1 2 3} {
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set pin [get_property $path endpoint]
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $pins] == 0} {
    break
  }
  dict for {name pin} $pins {
    if {[get_property $pin slack_max] < 100} {
      continue
    }
    incr patched
    insert_buffer -buffer_cell [lindex [get_lib_cells HB2xp67_ASAP7_75t_L] 0] -load_pins $pin \
      -buffer_name eco_hold_$patched -net_name eco_hold_net_$patched
  }
}
puts "eco: $patched delay cells in front of endpoints left by the repair"

# max slew on the extracted wires
# The flow judges slew on estimated wires, and a long net can come out over
# the Liberty limit once extracted (run signoff-1.5: a 98-pin scan enable
# from a BUFx10 read 334 ps at SS against 320). The driver of each such net
# takes a cell of its family with at least 1.5 times its drive, up to three
# rounds, and its nets are routed again below.
proc drive_of {name} {
  if {![regexp {^(.+)x(\d+)(p(\d+))?(f?)_(ASAP7_75t_[A-Z]+)$} $name -> base whole - frac - vt]} {
    return ""
  }
  return [list $base [expr {$whole + ($frac eq "" ? 0 : "0.$frac")}] $vt]
}

proc stronger_master {master} {
  set drive [drive_of [$master getName]]
  if {$drive eq ""} {
    return ""
  }
  lassign $drive base strength vt
  set best ""
  set best_strength 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      set other [drive_of $name]
      if {$other eq "" || [lindex $other 0] ne $base || [lindex $other 2] ne $vt ||
          [string match *x1p* $name] || [string match *xp* $name]} {
        continue
      }
      set other_strength [lindex $other 1]
      if {$other_strength >= 1.5 * $strength && ($best eq "" || $other_strength < $best_strength)} {
        set best $candidate
        set best_strength $other_strength
      }
    }
  }
  return $best
}

proc slew_violators {} {
  set pins [dict create]
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[string match "*(VIOLATED)*" $line]} {
        dict set pins [lindex $line 0] [lindex $line 2]
      }
    }
  }
  return $pins
}

set upsized 0
foreach round {1 2 3} {
  set drivers [dict create]
  dict for {name slew} [slew_violators] {
    set iterm [$block findITerm [regsub -all {[][]} $name {\\&}]]
    if {$iterm eq "NULL"} {
      puts "eco: no pin $name in the database"
      continue
    }
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] [$driver getInst]
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {inst_name inst} $drivers {
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} {
      puts "eco: $inst_name ([[$inst getMaster] getName]) drives a net over its slew limit and has no stronger cell"
      continue
    }
    puts "eco: $inst_name [[$inst getMaster] getName] to [$master getName] for slew"
    $inst swapMaster $master
    incr upsized
  }
}
puts "eco: $upsized drivers upsized for slew, [dict size [slew_violators]] pins over the slew limit left"

# New and resized cells are legalized while the rest stays locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of every new, resized or moved cell lose their wires and are
# routed again from new guides.
set touched [dict create]
set added 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] eq [$inst getLocation] &&
      [routing_shapes [lindex [dict get $before $name] 0]] eq [routing_shapes [$inst getMaster]]} {
    incr swapped
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $added cells added, $swapped threshold swaps, [dict size $touched] nets to route again"
# On a routed database the global router counts the detailed wires against
# its capacity and reports congestion (GRT-0116) for a few rerouted nets, so
# the guides are kept and the detailed router resolves them.
if {$hold_eco || [dict size $touched] > 0} {
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt
}

hold_summary after
report_worst_slack -max -digits 1

# Clock pins far from their leaf
# In run signoff-closure-2 one register clock pin saw 86.6 ps of slew at TT
# (limit 60): the tree hung u_fwd_l23's partial_2_q[2], at (67.2, 169.6) um,
# on a leaf whose buffer and other sinks lie about 120 um away. Each register
# clock pin more than CLOCK_SINK_MAX_UM (50 um, Manhattan) from its leaf
# buffer moves to the nearest leaf of the same gated clock (the leaves that
# the tree named clknet_leaf_<n>_<clock>), when that leaf's buffer is at
# most half as far; clock gates keep their leaf. The moves are listed, one
# pin and its new net a line, and flow/eco/route.tcl makes them and routes
# the two nets of each again.
set sink_limit [expr {([info exists ::env(CLOCK_SINK_MAX_UM)] ? $::env(CLOCK_SINK_MAX_UM) : 50) * [$block getDbUnitsPerMicron]}]
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# the moves of registers above the leaves, undone in this database
foreach move $trunk_moves {
  lassign $move iterm old new nearest count
  $iterm disconnect
  $iterm connect $old
}
set leaves [dict create]
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> clock] && [leaf_driver $net] ne "NULL"} {
    dict lappend leaves $clock $net
  }
}
set moves [open $::env(ECO_OUT).moves w]
set moved 0
dict for {clock nets} $leaves {
  foreach net $nets {
    lassign [[leaf_driver $net] getAvgXY] found dx dy
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![[[$iterm getInst] getMaster] isSequential] ||
          [drives_clock [$iterm getInst]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set far [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$far <= $sink_limit} {
        continue
      }
      set best NULL
      set nearest $far
      foreach other $nets {
        lassign [[leaf_driver $other] getAvgXY] found ox oy
        set d [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$d < $nearest} {
          set best $other
          set nearest $d
        }
      }
      if {$best eq "NULL" || 2 * $nearest > $far} {
        puts "eco: clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {$far / [$block getDbUnitsPerMicron]}] um from its leaf, no nearer leaf"
        continue
      }
      puts [format "eco: clock pin %s/%s from %s (%.1f um) to %s (%.1f um)" \
              [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
              [expr {double($far) / [$block getDbUnitsPerMicron]}] [$best getName] \
              [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]
      puts $moves "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName]"
      incr moved
    }
  }
}

foreach move $trunk_moves {
  lassign $move iterm old new nearest count
  puts [format "eco: clock pin %s/%s from %s, which drives %d clock buffers, to %s (%.1f um)" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$old getName] $count \
          [$new getName] [expr {double($nearest) / [$block getDbUnitsPerMicron]}]]
  puts $moves "[[$iterm getInst] getName] [[$iterm getMTerm] getName] [$new getName]"
  incr moved
}
close $moves
puts "eco: $moved clock pins to move"

# The detailed route runs in a session of its own (flow/eco/route.tcl), so
# that a stop in the router does not repeat the repair.
# Without hold buffers the repair's swaps are also listed, one instance and
# its new master a line: the repair takes the wires off each swapped cell's
# nets (41 nets for 14 swaps in run closure-2-eco, though a swap by odb
# alone keeps them), so flow/eco/route.tcl makes the same swaps on the
# routed database instead.
# With a cell added or resized the edited database goes to the route as it
# is, and the swaps file stays empty.
set swaps [open $::env(ECO_OUT).swaps w]
if {!$hold_eco && $added == 0 && [dict size $touched] == 0} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
      puts $swaps "$name [[$inst getMaster] getName]"
    }
  }
}
close $swaps
write_db $::env(ECO_OUT)
