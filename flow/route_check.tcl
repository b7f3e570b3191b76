# Check of the detailed route's database for markers that the router's own
# count leaves out, before the ECO (Makefile, stage route_check).
#   ROUTE_CHECK_ODB=routed.odb ROUTE_CHECK_MODE=die ROUTE_CHECK_OUT=candidates \
#     openroad -no_init -no_splash -threads 8 -exit flow/route_check.tcl
#   ROUTE_CHECK_ODB=routed.odb ROUTE_CHECK_MODE=confirm ROUTE_CHECK_IN=candidates \
#     ROUTE_CHECK_SHARE="k K" ROUTE_CHECK_OUT=confirmed.k \
#     openroad -no_init -no_splash -threads 1 -exit flow/route_check.tcl
#
# The router ends its last pass with a count of 0, yet its checker, run
# afresh on the whole die of the routed database, finds markers between
# nets that the router left (run layout-1.5's route: corner spacing on M3
# between net9523 and net10693, and on M4 between net10815 and net11951),
# which sign-off's routing check reports too. The same whole-die run also
# reports markers at the edges of its own tiles (1,128 on that database),
# which a run of the checker in a small box round the marker does not: the
# two corner-spacing markers came back in 2 um boxes round them, and a
# tile-edge marker did not.
# Mode die writes every marker of the whole-die run, one a line:
#   TYPE LAYER x1 y1 x2 y2 SRCS   (database units; SRCS as the report gives)
# Mode confirm runs the checker in a box reaching 1 um beyond each marker of
# its share (markers k, k+K, k+2K, ...) and writes, in the same form, the
# markers of that run on the same layer, of the same type, that overlap the
# marker's box. Make lists every net that a confirmed marker names, and the
# ECO's route routes them again.

set block_odb $::env(ROUTE_CHECK_ODB)
read_db $block_odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# markers of a report file, each {type layer x1 y1 x2 y2 srcs}
proc read_report {file} {
  if {![file exists $file]} {
    error "route check: the router's check wrote no report $file"
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set markers {}
  set type ""
  set srcs ""
  set f [open $file]
  foreach line [split [read $f] "\n"] {
    if {[regexp {violation type:\s*(.*\S)} $line -> t]} {
      set type [string map {" " _} $t]
      set srcs ""
    } elseif {[regexp {srcs:\s*(.*)} $line -> s]} {
      set srcs [string trim $s]
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list $type $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] $srcs]
    } elseif {[string match "*bbox*" $line] || [string match "*violation*" $line]} {
      error "route check: unread line in $file: $line"
    }
  }
  close $f
  return $markers
}

proc write_markers {file markers} {
  set f [open $file w]
  foreach marker $markers {
    puts $f [join $marker " "]
  }
  close $f
}

switch $::env(ROUTE_CHECK_MODE) {
  die {
    set report $::env(ROUTE_CHECK_OUT).rpt
    file delete $report
    drt::check_drc -output_file $report
    set markers [lsort -unique [read_report $report]]
    write_markers $::env(ROUTE_CHECK_OUT) $markers
    puts "route check: [llength $markers] markers on the whole die"
  }
  confirm {
    lassign $::env(ROUTE_CHECK_SHARE) share shares
    set candidates {}
    set f [open $::env(ROUTE_CHECK_IN)]
    set index 0
    foreach line [split [read $f] "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {$index % $shares == $share} {
        lappend candidates $line
      }
      incr index
    }
    close $f
    set confirmed {}
    set n 0
    foreach line $candidates {
      lassign [split $line " "] type layer x1 y1 x2 y2
      set report $::env(ROUTE_CHECK_OUT).[incr n].rpt
      file delete $report
      drt::check_drc -box [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]] \
        -output_file $report
      set found 0
      foreach marker [read_report $report] {
        lassign $marker mtype mlayer mx1 my1 mx2 my2
        if {$mtype eq $type && $mlayer eq $layer && $mx1 <= $x2 && $mx2 >= $x1 && $my1 <= $y2 && $my2 >= $y1} {
          lappend confirmed $marker
          set found 1
        }
      }
      file delete $report
      puts "route check: [expr {$found ? "confirmed" : "not found again"}]: $line"
    }
    write_markers $::env(ROUTE_CHECK_OUT) [lsort -unique $confirmed]
    puts "route check: share $share of $shares: [llength [lsort -unique $confirmed]] of [llength $candidates] markers found again"
  }
  nets {
    # every net that the confirmed markers name, as 'net NAME' lines
    set names [dict create]
    set count 0
    foreach file $::env(ROUTE_CHECK_IN) {
      set f [open $file]
      foreach line [split [read $f] "\n"] {
        if {[string trim $line] eq ""} {
          continue
        }
        incr count
        set nets {}
        # the report escapes brackets in net names
        foreach {- token} [regexp -all -inline {net:(\S+)} $line] {
          set net [$block findNet $token]
          if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $token]]
          }
          if {$net eq "NULL"} {
            error "route check: a marker names net $token, which is not in the database"
          }
          lappend nets [$net getName]
        }
        if {$nets eq {}} {
          error "route check: a marker names no net, and routing again cannot clear it: $line"
        }
        puts "route check: marker $line"
        foreach name $nets {
          dict set names $name 1
        }
      }
      close $f
    }
    set f [open $::env(ROUTE_CHECK_OUT) w]
    foreach name [dict keys $names] {
      puts $f "net $name"
    }
    close $f
    puts "route check: $count markers found again, [dict size $names] nets for the ECO's route"
  }
  default {
    error "route check: unknown mode $::env(ROUTE_CHECK_MODE)"
  }
}
