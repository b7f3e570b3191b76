# ECO on the routed database: setup and hold repair on sign-off's parasitics.
# Hold buffers go in among the routed cells, which stay where they are, and
# only the nets whose pins changed are routed again. Run through the flow's
# environment, which gives the corners, the libraries and the router's
# settings:
#   make -C $FLOW_HOME DESIGN_CONFIG=... WORK_HOME=... run RUN_SCRIPT=flow/eco/hold.tcl \
#     ECO_IN=routed.odb ECO_OUT=edited.odb ECO_SPEF=parasitics.spef [HOLD_ECO_MARGIN=5]
# ECO_OUT has the edits and their global routes; flow/eco/route.tcl routes it.

source $::env(SCRIPTS_DIR)/util.tcl
set ::env(EAW_SCAN_FREE) 1
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
read_sdc $::env(EAW_ROOT)/constraints/eaw_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
# delay cells for hold, as after the tree (flow/post_cts.tcl)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set block [ord::get_db_block]

# sign-off's parasitics
# The flow's own extraction read hold about 40 ps worse and setup 130 ps
# better than sign-off on run closure-1's routed database, so the repair
# works on the wires as sign-off extracted them from this database.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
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
hold_summary before

# repair
set margin [expr {[info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 5}]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
# Run closure-2 missed setup at SS by 12.5 ps on 5 endpoints on its routed
# wires, so setup is repaired first, with the same margin for the rerouted
# nets. Buffering needs the global routes of every net, which a routed
# database read afresh does not have (RSZ-0074), so setup is repaired by
# sizing, threshold swaps and pin swaps only.
repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $margin -setup_margin 0 -repair_tns 100 -max_buffer_percent 5 -verbose

# endpoints left by the repair
# The repair leaves some scan hops driven straight from a flop's output
# (RSZ-0066), so a delay cell goes in front of each pin still below zero
# whose setup slack covers it.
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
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
puts "eco: $added cells added, [dict size $touched] nets to route again"
# On a routed database the global router counts the detailed wires against
# its capacity and reports congestion (GRT-0116) for a few rerouted nets, so
# the guides are kept and the detailed router resolves them.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# The detailed route runs in a session of its own (flow/eco/route.tcl), so
# that a stop in the router does not repeat the repair.
write_db $::env(ECO_OUT)
