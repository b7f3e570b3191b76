# Check of the ECO's route (flow/eco/route.tcl) in a session of its own.
# Run through the flow's environment:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run RUN_SCRIPT=flow/eco/check.tcl \
#     ECO_OUT=patched.odb ECO_REROUTE_PINS=file
# It reads the nets that the route listed in ECO_OUT.routed.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_OUT)
set block [ord::get_db_block]

# bounding box of a net's wire in database units, or {} without a wire
proc wire_box {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set itr [odb::new_dbWirePathItr]
  set box {}
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      set b [list [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
      if {$box eq {}} {
        set box $b
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $b 0])}] [expr {min([lindex $box 1], [lindex $b 1])}] \
          [expr {max([lindex $box 2], [lindex $b 2])}] [expr {max([lindex $box 3], [lindex $b 3])}]]
      }
    }
  }
  return $box
}

# The held wires are fixed shapes to the router, and it does not judge a
# new wire against them for every rule: run eco-held's route ended with 0
# violations, yet sign-off's routing check found end-of-line keep-out and
# end-of-line spacing on M4 and corner spacing on M3 between the moved clock
# nets and held wires (run signoff-eco-held). The router's own checker
# (drt::check_drc) therefore reads the area of each net that the ECO routed,
# 1 um round its wire, on the patched database in a new session: run in the
# route's session after the wires went back to their nets, it still saw the
# held wires as the route had, and found none of those markers, which a new
# session found on the same database (run eco-check). A marker between a
# routed net and another net releases the other net: it is written to
# ECO_REROUTE_PINS as 'net NAME', and the check ends with an error that
# make answers with another try of the route, in which that net is routed
# again with the others, so that the router judges the pair in full. A
# marker on routed nets alone, or against a cell or obstruction, ends the
# stage.
# A box that spans several of the checker's tiles also gives markers at the
# edges of its own tiles, which a run in a box round the marker alone does
# not give (flow/route_check.tcl). A marker among routed nets alone, which
# would end the stage, counts only when the checker finds it again, of the
# same type on the same layer, in a box 1 um round it.
proc found_again {block type layer where file} {
  if {![regexp {\(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)} $where -> x1 y1 x2 y2]} {
    error "eco route: unread marker place: $where"
  }
  set dbu [$block getDefUnits]
  drt::check_drc -box [list [expr {round(($x1 - 1) * $dbu)}] [expr {round(($y1 - 1) * $dbu)}] \
    [expr {round(($x2 + 1) * $dbu)}] [expr {round(($y2 + 1) * $dbu)}]] -output_file $file
  if {![file exists $file]} {
    error "eco route: the router's check wrote no report $file"
  }
  set f [open $file]
  set text [read $f]
  close $f
  set mtype ""
  foreach line [split $text "\n"] {
    if {[regexp {violation type:\s*(.*\S)} $line -> t]} {
      set mtype [string map {" " _} $t]
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> a b c d mlayer]} {
      if {$mtype eq $type && $mlayer eq $layer && $a <= $x2 && $c >= $x1 && $b <= $y2 && $d >= $y1} {
        return 1
      }
    }
  }
  return 0
}

proc check_routed {block routed report} {
  set dbu [$block getDefUnits]
  set margin $dbu
  set names [dict create]
  foreach net $routed {
    dict set names [$net getName] 1
  }
  set markers {}
  set index 0
  foreach net $routed {
    set box [wire_box $net]
    if {$box eq {}} {
      continue
    }
    lassign $box x1 y1 x2 y2
    set file $report.[incr index]
    drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
      -output_file $file
    if {![file exists $file]} {
      error "eco route: the router's check wrote no report $file"
    }
    set f [open $file]
    set type ""
    set srcs ""
    foreach line [split [read $f] "\n"] {
      if {[regexp {violation type:\s*(.*\S)} $line -> t]} {
        set type [string map {" " _} $t]
        set srcs ""
      } elseif {[regexp {srcs:(.*)} $line -> s]} {
        set srcs $s
      } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> where layer]} {
        lappend markers [list $type $layer $where $srcs]
      }
    }
    close $f
  }
  set markers [lsort -unique $markers]
  set release [dict create]
  set own 0
  set apart 0
  set edge 0
  set tries 0
  foreach marker $markers {
    lassign $marker type layer where srcs
    # the report escapes brackets in net names
    set nets {}
    foreach {- token} [regexp -all -inline {net:(\S+)} $srcs] {
      set net [$block findNet $token]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $token]]
      }
      if {$net eq "NULL"} {
        error "eco route: the check names net $token, which is not in the database"
      }
      lappend nets [$net getName]
    }
    set mine {}
    set others {}
    foreach name $nets {
      if {[dict exists $names $name]} {
        lappend mine $name
      } else {
        lappend others $name
      }
    }
    puts "eco route: check: $type on $layer at $where: $srcs"
    if {$mine eq {}} {
      incr apart
    } elseif {$others ne {}} {
      foreach name $others {
        dict set release $name 1
      }
    } elseif {[found_again $block $type $layer $where $report.own[incr tries]]} {
      incr own
    } else {
      puts "eco route: check: not found again in a box round it: $type on $layer at $where"
      incr edge
    }
  }
  puts "eco route: check: [llength $markers] markers round [llength $routed] routed nets,\
    [dict size $release] held nets to release, $own among routed nets or against cells, $apart between held nets alone,\
    $edge among routed nets not found again"
  return [list [dict keys $release] $own]
}

set routed {}
set f [open $::env(ECO_OUT).routed]
foreach name [split [read $f] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco check: no net $name in $::env(ECO_OUT)"
  }
  lappend routed $net
}
close $f
lassign [check_routed $block $routed $::env(REPORTS_DIR)/eco_route_check.rpt] release own
if {[llength $release]} {
  set f [open $::env(ECO_REROUTE_PINS) a]
  foreach name $release {
    puts $f "net $name"
  }
  close $f
  error "eco route: nets released for the next try: [join $release { }]"
}
if {$own} {
  error "eco route: $own markers among the routed nets or against cells"
}
puts "eco check: no marker round the [llength $routed] routed nets"
