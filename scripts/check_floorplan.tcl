# Holds a placed eaw database to the floorplan and scan targets.
#   openroad -no_init -exit scripts/check_floorplan.tcl
# with ODB (the placed database), HALO_X and HALO_Y (um), MIN_ROUTING_LAYER
# and MAX_ROUTING_LAYER from the flow's settings.

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set ::failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# cells that the utilization leaves out
proc physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
    [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![physical $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
# The outline is sized for 54% once the tree and repair buffers are in, so a
# database without routing only has to stay below the upper bound.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$routed} {
  set ok [expr {abs($utilization - 54.0) <= 2.0}]
  set bound "routed, 54 +- 2"
} else {
  set ok [expr {$utilization <= 56.0}]
  set bound "not routed, at most 56"
}
result utilization $ok [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; %s)" \
  $utilization $cell_area $macro_area [expr {$core_width * $core_height}] $bound]

# release 1.2 footprint
# Boxes and macro corners of runs layout-1.2 and signoff-1.2, in database
# units (1000 per um). A macro's corner is its lower-left corner, which
# place_macro sets and getLocation returns. getOrigin is the master's origin
# after the transform, so under MY it lies on the east edge (38050 for
# u_l1f_ram0 at 21330).
set release {
  die   {0 0 267840 169020}
  core  {2160 2160 265680 166860}
  macro {
    l1f0 {21330 2160 MY}
    l1f1 {21330 124848 MY}
    l1d0 {65428 2160 R0}
    l1d1 {65428 124848 R0}
    wt   {83228 2160 MY}
    l230 {128318 2160 MY}
    l231 {128318 124848 MY}
    l1i0 {232248 2160 R0}
    l1i1 {232248 124848 R0}
  }
  fence {
    pt_lower {112536 63990 155304 72090}
    pt_upper {112536 96930 155304 105030}
  }
}

proc box_um {box} {
  return [lmap value $box {format %.3f [um $value]}]
}

# outline fixed at RTL freeze
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result outline [expr {$dbu == 1000 && $die_box eq [dict get $release die] && $core_box eq [dict get $release core]}] \
  [format "core %s um (%.3f x %.3f), die %s um, %d units per um (release 1.2: core %s, die %s)" \
    [box_um $core_box] $core_width $core_height [box_um $die_box] [expr {int($dbu)}] \
    [box_um [dict get $release core]] [box_um [dict get $release die]]]

# aspect ratio
set aspect [expr {$core_width / $core_height}]
result aspect [expr {abs($aspect - 1.6) <= 0.05}] [format "%.3f (%.2f x %.2f um; 1.6 +- 0.05, long side east-west)" $aspect $core_width $core_height]

# slvt share
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
result slvt [expr {$slvt_share <= 25.0}] [format "%.1f%% of %d cells (at most 25)" $slvt_share $cells]

# macros: count, inside the core, orientation and column
# Stores west to east: level-1 forward, level-1 detail, level-2/3, level-1
# inverse. Half 0 is flush south, half 1 flush north, and the weight macro is
# flush south between the second and third columns.
set expected {l1f MY l1d R0 l23 MY l1i R0 wt MY}
set column_x [dict create]
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  regexp {(l1f|l1d|l1i|l23|wt)} $name store
  set half [lindex [regexp -all -inline {ram_?([01])} $name] end]
  if {![info exists store]} {
    lappend problems "$name has no store"
    continue
  }
  if {[$inst getOrient] ne [dict get $expected $store]} {
    lappend problems "$name is [$inst getOrient], not [dict get $expected $store]"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$name leaves the core"
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    lappend problems "$name is not fixed"
  }
  set south [expr {[um [expr {[$box yMin] - [$core yMin]}]] <= 0.1}]
  set north [expr {[um [expr {[$core yMax] - [$box yMax]}]] <= 0.1}]
  if {($store eq "wt" || $half eq "0") && !$south} {
    lappend problems "$name is not flush south"
  }
  if {$store ne "wt" && $half eq "1" && !$north} {
    lappend problems "$name is not flush north"
  }
  dict lappend column_x $store [$box xMin]
  unset store
}
set order {}
foreach store {l1f l1d l23 l1i} {
  if {![dict exists $column_x $store] || [llength [lsort -unique [dict get $column_x $store]]] != 1} {
    lappend problems "$store is not one column of two"
  } else {
    lappend order [lindex [dict get $column_x $store] 0]
  }
}
if {$order ne [lsort -integer $order]} {
  lappend problems "columns are not in order l1f l1d l23 l1i from west"
}
if {[dict exists $column_x wt] && [llength $order] == 4} {
  set wt [dict get $column_x wt]
  if {$wt <= [lindex $order 1] || $wt >= [lindex $order 2]} {
    lappend problems "the weight macro is not between l1d and l23"
  }
}
result macros [expr {[llength $macros] == 9 && ![llength $problems]}] \
  "[llength $macros] macros [join $problems {; }]"

# macro corners and orientations of release 1.2
set moved {}
set keys {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {(l1f|l1d|l1i|l23|wt)} $name store]} {
    lappend moved "$name has no store"
    continue
  }
  set half [lindex [regexp -all -inline {ram_?([01])} $name] end]
  set key [expr {$store eq "wt" ? "wt" : "$store$half"}]
  if {![dict exists $release macro $key] || $key in $keys} {
    lappend moved "$name ($key) has no place of its own"
    continue
  }
  lappend keys $key
  set placed [list {*}[$inst getLocation] [$inst getOrient]]
  set target [dict get $release macro $key]
  if {$placed ne $target} {
    lappend moved [format "%s (%s) at %.3f %.3f %s, not %.3f %.3f %s" $name $key \
      [um [lindex $placed 0]] [um [lindex $placed 1]] [lindex $placed 2] \
      [um [lindex $target 0]] [um [lindex $target 1]] [lindex $target 2]]
  }
}
foreach key [dict keys [dict get $release macro]] {
  if {$key ni $keys} {
    lappend moved "no macro for $key"
  }
}
result origins [expr {![llength $moved]}] \
  "[llength $keys] of 9 macros checked against release 1.2, [llength $moved] moved [join $moved {; }]"

# keep-out around macros
set halo_x [expr {round($::env(HALO_X) * $dbu)}]
set halo_y [expr {round($::env(HALO_Y) * $dbu)}]
set intruders {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y2 [expr {[$box yMax] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keepout [expr {![llength $intruders]}] \
  "[llength $intruders] cells within $::env(HALO_X) x $::env(HALO_Y) um of a macro [lrange $intruders 0 4]"

# pin sides
# Pass-through groups must also be centered on their edge within 2 um.
set sides {
  west  {s_axis_* s_axil_* irq core_clk core_rst_n axil_clk axil_rst_n scan_* test_mode}
  east  {m_axis_*}
  south {pt_s_* fab_clk}
  north {pt_n_*}
}
set misplaced {}
set center_sum [dict create south 0.0 north 0.0]
set center_count [dict create south 0 north 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} {
        set side $edge
      }
    }
  }
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    lappend misplaced "$name unplaced or on no side"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  switch $side {
    west {set ok [expr {[$box xMin] == [$die xMin]}]}
    east {set ok [expr {[$box xMax] == [$die xMax]}]}
    south {set ok [expr {[$box yMin] == [$die yMin]}]}
    north {set ok [expr {[$box yMax] == [$die yMax]}]}
  }
  if {!$ok} {
    lappend misplaced "$name off the $side edge"
  }
  if {$side in {south north}} {
    dict set center_sum $side [expr {[dict get $center_sum $side] + [um [$box xCenter]]}]
    dict incr center_count $side
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        lappend misplaced "$name above M7"
      }
    }
  }
}
set core_center [um [$core xCenter]]
foreach side {south north} {
  set count [dict get $center_count $side]
  if {$count && abs([dict get $center_sum $side] / $count - $core_center) > 2.0} {
    lappend misplaced "the $side group is off center"
  }
}
result pins [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# routing layers
# Signals are limited by the flow's settings, and the supply mesh must reach
# M8 and M9. Pins are held to M7 by the pins check.
set tech [[ord::get_db] getTech]
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
result layers [expr {$low >= 2 && $high == 7 && "M8" in $supply_layers && "M9" in $supply_layers}] \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply on $supply_layers"

# clock domain of a flop, traced through the clock tree to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$source findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# driver of a net through buffers and inverters: an instance or a port name
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# scan chains
# Each chain runs from scan_in[i] to scan_out[i] through flops of one clock
# domain, and leaves through an AND gate with test_mode.
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] [clock_port $inst]
  }
}
set domain_total [dict create]
dict for {name domain} $scan_flops {
  dict incr domain_total $domain
}
set test_mode [[$block findBTerm test_mode] getNet]
set chained [dict create]
set chain_domains [dict create]
set chain_lengths [dict create]
set faults {}
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm scan_out\[$index\]]
  if {$bterm eq "NULL"} {
    lappend faults "no scan_out\[$index\]"
    continue
  }
  set gate [source_of [$bterm getNet]]
  if {$gate eq "" || [string match {[a-z]*} $gate] || ![string match AND2* [[$gate getMaster] getName]]} {
    lappend faults "scan_out\[$index\] has no test_mode gate"
    continue
  }
  set inputs [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet]]
  set gated 0
  set from ""
  foreach net $inputs {
    if {[source_of $net] eq "test_mode"} {
      set gated 1
    } else {
      set from [source_of $net]
    }
  }
  if {!$gated} {
    lappend faults "scan_out\[$index\] is not gated by test_mode"
  }
  set domains {}
  set length 0
  set last $from
  while {$from ne "" && ![string match scan_in* $from]} {
    if {[string match {[a-z]*} $from] || ![string match SDF* [[$from getMaster] getName]]} {
      lappend faults "chain $index passes a non-scan cell"
      break
    }
    if {[dict exists $chained [$from getName]]} {
      lappend faults "chain $index loops or shares [$from getName]"
      break
    }
    dict set chained [$from getName] $index
    lappend domains [dict get $scan_flops [$from getName]]
    incr length
    set from [source_of [[$from findITerm SI] getNet]]
  }
  if {$from ne "scan_in\[$index\]"} {
    lappend faults "chain $index does not start at scan_in\[$index\]"
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend faults "chain $index spans the domains $domains"
  }
  if {$last ne "" && ![string match {[a-z]*} $last]} {
    set feeder [source_of [[$last findITerm D] getNet]]
    if {$feeder ne "" && ![string match {[a-z]*} $feeder] && [dict exists $scan_flops [$feeder getName]] &&
        [dict get $scan_flops [$feeder getName]] ne [lindex $domains 0]} {
      lappend faults "chain $index ends on a synchronizer's first stage"
    }
  }
  dict lappend chain_domains [lindex $domains 0] $index
  dict lappend chain_lengths [lindex $domains 0] $length
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$unchained} {
  lappend faults "$unchained scan flops on no chain"
}

# chains per domain by largest remainder of the flop share, one at least
set total [dict size $scan_flops]
set given 0
set remainders {}
dict for {domain count} $domain_total {
  set exact [expr {16.0 * $count / $total}]
  dict set share $domain [expr {max(1, int($exact))}]
  incr given [dict get $share $domain]
  lappend remainders [list $domain [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= 16} {
    break
  }
  dict incr share [lindex $entry 0]
  incr given
}
while {$given > 16} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $share] 0]
  dict incr share $largest -1
  incr given -1
}
set summary {}
dict for {domain count} $domain_total {
  set chains [expr {[dict exists $chain_domains $domain] ? [llength [dict get $chain_domains $domain]] : 0}]
  lappend summary "$domain $count flops in $chains chains"
  if {$chains != [dict get $share $domain]} {
    lappend faults "$domain has $chains chains, not [dict get $share $domain]"
  } elseif {[tcl::mathfunc::max {*}[dict get $chain_lengths $domain]] - [tcl::mathfunc::min {*}[dict get $chain_lengths $domain]] > 1} {
    lappend faults "$domain chains are unequal: [dict get $chain_lengths $domain]"
  }
}
result scan [expr {![llength $faults]}] "[join $summary {, }] [lrange $faults 0 4]"

# fences
set outside {}
set shifted {}
foreach region [$block getRegions] {
  set name [$region getName]
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  if {![dict exists $release fence $name]} {
    lappend shifted "$name is not a fence of release 1.2"
  } elseif {$boxes ne [list [dict get $release fence $name]]} {
    lappend shifted "$name at [join [lmap box $boxes {box_um $box}] {, }] um, not [box_um [dict get $release fence $name]]"
  }
  foreach box [$region getBoundaries] {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
          lappend outside [$inst getName]
        }
      }
    }
  }
}
foreach name [dict keys [dict get $release fence]] {
  if {[$block findRegion $name] eq "NULL"} {
    lappend shifted "no fence $name"
  }
}
result fences [expr {[llength [$block getRegions]] == 2 && ![llength $outside] && ![llength $shifted]}] \
  "[llength [$block getRegions]] fences, [llength $shifted] off release 1.2's boxes, [llength $outside] members outside [join [concat $shifted [lrange $outside 0 4]] {; }]"

if {$::failures} {
  puts "check_floorplan: $::failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
