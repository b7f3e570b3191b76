# Detailed route of the ECO's edits (flow/eco/hold.tcl), in a session of its
# own. Run through the flow's environment:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run RUN_SCRIPT=flow/eco/route.tcl \
#     ECO_IN=edited.odb ECO_BASE=routed.odb ECO_OUT=patched.odb [ECO_REROUTE_PINS=file]
#
# On a routed database the router can stop with DRT-1231 (a pin without an
# access point) on a net that the edits did not touch (run closure-2's ECO:
# u_sequencer.height_last_q[11]/SE, 22 minutes into the first pass). A
# standalone pin_access on the same edited database gave every pin an access
# point, so the pin is blocked only while the net's own old wire is there.
# Each pin listed in ECO_REROUTE_PINS, one a line as the router names it
# ('#' starts a comment line), has its net's wire taken away and routed
# again; make adds the pin of each such stop to the list and runs this
# again. A line 'net NAME' does the same for the net NAME: the list starts
# with the nets of the routed database's markers (flow/route_check.tcl), and
# the check of the routed nets in a session of its own (flow/eco/check.tcl)
# adds such lines.

source $::env(SCRIPTS_DIR)/util.tcl
# Threshold swaps alone (flow/eco/hold.tcl without hold buffers) are made
# on the routed database ECO_BASE, whose wires they keep, after the route
# below, so that the router sees the cells of the first route.
set swap_file $::env(ECO_IN).swaps
set swaps {}
if {[file exists $swap_file] && [file size $swap_file] > 0} {
  read_db $::env(ECO_BASE)
  set block [ord::get_db_block]
  # the RVT cells of the hold swaps
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
    read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
  set f [open $swap_file]
  foreach line [split [read $f] "\n"] {
    if {[string trim $line] ne ""} {
      lappend swaps $line
    }
  }
  close $f
} else {
  read_db $::env(ECO_IN)
  set block [ord::get_db_block]
}

# Clock pins moved to a nearer leaf of their gated clock (flow/eco/hold.tcl
# lists them; ECO_CLOCK_MOVES=0 leaves them out): both nets of each move lose
# their wires and get new guides from the incremental global route.
# With the two moves of run eco-rvt (4 nets to route, every other net keeping
# its wire) the router's first pass found 1,026 violations by 30% of the die
# and 1,761 by 60%, and stopped 29 minutes in on DRT-1231 at
# u_sequencer.height_last_q[11]/SE, the pin of run closure-2-eco's first
# try, whose net it had not been asked to route. The wires held below keep
# the router off every net but the moved ones.
set move_file $::env(ECO_IN).moves
set moves {}
if {!([info exists ::env(ECO_CLOCK_MOVES)] && $::env(ECO_CLOCK_MOVES) == 0) && [file exists $move_file]} {
  set f [open $move_file]
  foreach line [split [read $f] "\n"] {
    if {[string trim $line] ne ""} {
      lappend moves [split [string trim $line] " "]
    }
  }
  close $f
}
if {[llength $moves]} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  foreach move $moves {
    lassign $move inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set new [$block findNet $net_name]
    if {$inst eq "NULL" || $new eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco route: cannot move $inst_name/$pin_name to $net_name"
    }
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $new
    foreach net [list $old $new] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco route: clock pin $inst_name/$pin_name from [$old getName] to $net_name"
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_moves.rpt
}

set rerouted 0
if {[env_var_exists_and_non_empty ECO_REROUTE_PINS] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set f [open $::env(ECO_REROUTE_PINS)]
  foreach line [split [read $f] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[string match "net *" $line]} {
      set net [$block findNet [string trim [string range $line 4 end]]]
      if {$net eq "NULL"} {
        error "eco route: no net for line '$line'"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
      puts "eco route: net [$net getName] routed again, named on the list"
      continue
    }
    set cut [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no instance for pin $line"
    }
    set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: no net on pin $line"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
    puts "eco route: net [$net getName] of $line routed again"
  }
  close $f
}
puts "eco route: $rerouted more nets routed again"

# held wires
# On the whole routed database the router's first three passes leave every
# net that keeps its wire as it is, yet count about 2,700 spacing
# violations on M1 and M2 among those wires that its own last pass had
# cleared, and stop on DRT-1231 at pins of such nets (run eco-move:
# three pins in 2 hours 11 minutes). Every routed net therefore lends its
# wire to special shapes of the same geometry while the open nets are
# routed, so the router keeps them as fixed obstacles, checks nothing
# between two of them and routes the open nets alone. The wires go back to
# their nets afterwards. Their global-route guides are dropped, since the
# router rejects a special net's guide (DRT-0218) and no later stage reads
# them.
proc hold_wires {block} {
  set held {}
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set itr [odb::new_dbWirePathItr]
  set mismatches 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          set point [$shape cget -point]
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getVia]
          }
          set sbox [odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE]
        } else {
          set sbox [odb::dbSBox_create $swire [$box getTechLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE]
        }
        if {[$sbox xMin] != [$box xMin] || [$sbox yMin] != [$box yMin] ||
            [$sbox xMax] != [$box xMax] || [$sbox yMax] != [$box yMax]} {
          incr mismatches
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held $net $wire $swire
  }
  if {$mismatches} {
    error "eco route: $mismatches held shapes differ from their wires"
  }
  puts "eco route: [expr {[llength $held] / 3}] nets hold their wires as special shapes"
  return $held
}

# With the held nets the router computes access only for the open nets'
# pins, and writing back the first route's access points of the others
# stopped it with signal 11 in updateDbAccessPoints (run eco-held). The
# stored access points are therefore cleared, and the router's own take
# their place.
proc clear_pin_access {block} {
  set slots 0
  set masters [dict create]
  foreach inst [$block getInsts] {
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
  }
  dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        for {set slot 0} {$slot < $slots} {incr slot} {
          $mpin clearPinAccess $slot
        }
      }
    }
  }
  set count 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr count
  }
  puts "eco route: stored pin access cleared ($slots slots, [dict size $masters] masters, $count block access points)"
}

proc release_wires {held} {
  foreach {net wire swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

proc open_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# nets without a wire: those of the edits and those listed above
set routed [open_nets $block]
set open_nets [llength $routed]
puts "eco route: $open_nets nets without a wire"
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {$open_nets > 0} {
  set held [hold_wires $block]
  clear_pin_access $block
  detailed_route {*}$route_args
  release_wires $held
  set open_nets [llength [open_nets $block]]
  puts "eco route: $open_nets nets without a wire after the route"
  if {$open_nets > 0} {
    error "eco route: $open_nets nets left without a wire"
  }
}
# the nets routed here, for the check in a new session (flow/eco/check.tcl)
set f [open $::env(ECO_OUT).routed w]
foreach net $routed {
  puts $f [$net getName]
}
close $f
foreach line $swaps {
  set cut [string last " " $line]
  set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
  set master [[ord::get_db] findMaster [string range $line [expr {$cut + 1}] end]]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco route: cannot swap $line"
  }
  $inst swapMaster $master
}
puts "eco route: [llength $swaps] threshold swaps on $::env(ECO_BASE)"
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
write_db $::env(ECO_OUT)
