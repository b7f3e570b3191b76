set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

# flops by clock domain
set domain_flops [dict create]
set total 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set flops {}
  foreach cell [all_registers -clock $name -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {[llength $flops]} {
    dict set domain_flops $name $flops
    incr total [llength $flops]
  }
}

# chains per domain
# Chains are shared out in proportion to each domain's flops by largest
# remainder, with at least one each.
set chains_of [dict create]
set remainders {}
set given 0
dict for {name flops} $domain_flops {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set whole [expr {max(1, int($exact))}]
  dict set chains_of $name $whole
  incr given $whole
  lappend remainders [list $name [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $chain_count} {
    break
  }
  dict incr chains_of [lindex $entry 0]
  incr given
}

# the minimum of one chain for a small domain comes out of the largest
while {$given > $chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $chains_of] 0]
  dict incr chains_of $largest -1
  incr given -1
}
if {$given != $chain_count} {
  error "scan: $given chains for $chain_count ports"
}

proc center {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc middle {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# first stage of a synchronizer: D comes from a flop of another domain
proc synchronizer_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $::eaw_flop_domain [$source getName]]} {
      return [expr {[dict get $::eaw_flop_domain [$source getName]] ne $domain}]
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set ::eaw_flop_domain [dict create]
dict for {name flops} $domain_flops {
  foreach inst $flops {
    dict set ::eaw_flop_domain [$inst getName] $name
  }
}

# order by location and clock gate
# Each chain takes a horizontal band of its domain's flops, runs east along
# the lower half of the band and back west along the upper half, so it
# starts and ends near the west edge where its ports are. Each half is cut
# into tiles, and inside a tile the flops of one clock gate follow each
# other. A hop between two gates' subtrees shares only the clock root, so
# the derates on the rest of both trees cost it about 40 ps of hold, and
# hops ordered by location alone needed most of the hold cells after the tree.
set tile_width [expr {round(30.0 * $dbu)}]

proc gate_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc tiled_order {flops tile_width direction} {
  set tiles [dict create]
  foreach inst $flops {
    dict lappend tiles [expr {[center $inst] / $tile_width}] $inst
  }
  set keys [lsort -integer [dict keys $tiles]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set last_gate ""
  foreach key $keys {
    set groups [dict create]
    foreach inst [dict get $tiles $key] {
      dict lappend groups [gate_net $inst] $inst
    }
    set names [lsort [dict keys $groups]]
    set index [lsearch -exact $names $last_gate]
    if {$index > 0} {
      set names [linsert [lreplace $names $index $index] 0 $last_gate]
    }
    foreach name $names {
      set members [lsort -integer -command [list apply {{sign a b} {expr {$sign * ([center $a] - [center $b])}}} $direction] \
        [dict get $groups $name]]
      lappend order {*}$members
      set last_gate $name
    }
  }
  return $order
}

set chains {}
set gate_hops 0
dict for {name flops} $domain_flops {
  set count [dict get $chains_of $name]
  set sorted [lsort -integer -command {apply {{a b} {expr {[middle $a] - [middle $b]}}}} $flops]
  set length [expr {double([llength $sorted]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $sorted [expr {round($index * $length)}] [expr {round(($index + 1) * $length) - 1}]]
    set half [expr {[llength $band] / 2}]
    set lower [tiled_order [lrange $band 0 [expr {$half - 1}]] $tile_width 1]
    set upper [tiled_order [lrange $band $half end] $tile_width -1]
    set chain [concat $lower $upper]
    if {[synchronizer_stage [lindex $chain end] $name]} {
      set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
    }
    for {set hop 1} {$hop < [llength $chain]} {incr hop} {
      if {[gate_net [lindex $chain $hop]] ne [gate_net [lindex $chain $hop-1]]} {
        incr gate_hops
      }
    }
    lappend chains [list [middle [lindex $chain 0]] $name $chain]
  }
}
puts "scan: $gate_hops hops between clock gates"

# ports and gates
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Each scan port gets a buffer of its own beside its pin, as buffer_ports
# gives the other ports, since the ports had no load when it ran.
proc port_buffer {name index bterm} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer_$index]
  set pin [lindex [$bterm getBPins] 0]
  $buffer setLocation [expr {[[$block getCoreArea] xMin] + round(1.0 * $dbu)}] [[$pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set test_mode [port_net test_mode]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set index 0
foreach entry [lsort -integer -index 0 $chains] {
  lassign $entry y domain chain

  set input_buffer [port_buffer scan_in $index [$block findBTerm scan_in\[$index\]]]
  [$input_buffer findITerm A] connect [port_net scan_in\[$index\]]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$input_buffer findITerm Y] connect $previous
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is low unless test_mode is high
  set bterm [$block findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  $bterm disconnect
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  set out [odb::dbNet_create $block scan_out_gated_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $out
  set pin [lindex [$bterm getBPins] 0]
  $gate setLocation [expr {[[$block getCoreArea] xMin] + round(2.0 * $dbu)}] [[$pin getBBox] yMin]
  $gate setPlacementStatus PLACED
  set output_buffer [port_buffer scan_out $index $bterm]
  [$output_buffer findITerm A] connect $out
  set port [odb::dbNet_create $block scan_out_port_$index]
  [$output_buffer findITerm Y] connect $port
  $bterm connect $port

  puts [format "scan: chain %2d %-8s %5d flops" $index $domain [llength $chain]]
  incr index
}
global_connect
