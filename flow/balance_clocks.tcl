# axil_clk delayed to core_clk
# axil_clk and core_clk registers meet in both directions and are timed as
# synchronous, and the tree builder balances each clock alone. The short
# axil_clk tree is therefore delayed at its root by a chain of buffers until
# its mean arrival at the crossing registers matches core_clk's there.

proc mean_clock_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "balance: no clock arrival on [llength $pins] pins"
  }
  return [expr {$total / $count}]
}

proc crossing_pins {} {
  set core {}
  set axil {}
  foreach {from to} {axil_clk core_clk core_clk axil_clk} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set launch [get_property $end startpoint]
      set capture [get_property $end endpoint_clock_pin]
      if {$from eq "core_clk"} {
        lappend core $launch
        lappend axil $capture
      } else {
        lappend axil $launch
        lappend core $capture
      }
    }
  }
  return [list [lsort -unique $core] [lsort -unique $axil]]
}

set balance_buffer BUFx4f_ASAP7_75t_L
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [crossing_pins] core_pins axil_pins
set core_arrival [mean_clock_arrival $core_pins]
set axil_arrival [mean_clock_arrival $axil_pins]
puts [format "balance: core_clk %.1f ps at %d crossing registers, axil_clk %.1f ps at %d" \
  $core_arrival [llength $core_pins] $axil_arrival [llength $axil_pins]]

# buffers go one at a time next to the port, each after the one before
set block [ord::get_db_block]
set root [[$block findBTerm axil_clk] getNet]
set port_box [lindex [[lindex [[$block findBTerm axil_clk] getBPins] 0] getBoxes] 0]
set dbu [$block getDbUnitsPerMicron]
set x [expr {double([$port_box xMax]) / $dbu + 2.0}]
set y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]
set added 0
set step 0.0
set balance_buffers {}
while {$core_arrival - $axil_arrival > $step / 2} {
  insert_buffer -buffer_cell $balance_buffer -net [$root getName] -location [list $x $y] \
    -buffer_name axil_balance_buf -net_name axil_balance_net
  # the tool appends a number to both names, and which side keeps the old
  # net depends on the driver, so the new buffer is found by its name; the
  # buffer and net names differ, since in run full-flat one name for both
  # (axil_balance12127) stopped Yosys from reading the final netlist
  # ("Cannot add cell ... because a signal with the same name was already
  # created")
  set buffer ""
  foreach inst [$block getInsts] {
    if {[string match axil_balance_buf* [$inst getName]] && [$inst getName] ni $balance_buffers} {
      set buffer $inst
    }
  }
  if {$buffer eq ""} {
    error "balance: no buffer after insert_buffer on [$root getName]"
  }
  lappend balance_buffers [$buffer getName]
  set root [[$buffer findITerm Y] getNet]
  set x [expr {$x + 1.0}]
  incr added
  estimate_parasitics -placement
  set before $axil_arrival
  set axil_arrival [mean_clock_arrival $axil_pins]
  set step [expr {$axil_arrival - $before}]
  if {$step <= 0 || $added > 40} {
    error "balance: axil_clk arrival $axil_arrival after $added buffers"
  }
}
puts [format "balance: %d buffers, axil_clk %.1f ps against core_clk %.1f ps" \
  $added $axil_arrival $core_arrival]
