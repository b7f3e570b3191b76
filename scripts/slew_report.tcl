# slew at one corner: pins over their limit, and the slowest register clock
# pins and clock-gate enables. Run through the flow's environment:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/slew_report.tcl ODB=... CORNER=slow|typical|fast [PARASITICS=global|extract]
set libraries [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
set corner $::env(CORNER)
foreach library [concat $::env([dict get $libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1

# Extracted wires go in ahead of the SDC, whose port budgets read the clock
# arrival, and through a SPEF, since the timer does not see what
# extract_parasitics keeps in the database (run correlation).
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/slew_extract.spef
  read_spef $::env(RESULTS_DIR)/slew_extract.spef
}
read_sdc $::env(EAW_ROOT)/constraints/eaw_func.sdc
if {$parasitics eq "global"} {
  estimate_parasitics -global_routing
} elseif {$parasitics ne "extract"} {
  estimate_parasitics -placement
}

proc pin_slew {pin} {
  set worst 0.0
  foreach property {slew_max_rise slew_max_fall} {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# limits
puts "slew: $corner $parasitics pins over their limit [sta::max_slew_violation_count]"
report_check_types -max_slew -violators

# register clock pins
set clock_pins {}
foreach register [all_registers -edge_triggered] {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {[llength $pin]} {
    lappend clock_pins [list [pin_slew $pin] [get_full_name $pin]]
  }
}
set clock_pins [lsort -real -decreasing -index 0 $clock_pins]
set over_60 0
foreach entry $clock_pins {
  if {[lindex $entry 0] > 60.0} {
    incr over_60
  }
}
puts [format "slew: %s register clock pins %d, worst %.1f ps (%s), %d over 60 ps" $corner \
        [llength $clock_pins] {*}[lindex $clock_pins 0] $over_60]

# clock-gate enables
set gate_pins {}
foreach pin [get_pins -quiet -hierarchical */ENA] {
  lappend gate_pins [list [pin_slew $pin] [get_full_name $pin]]
}
foreach pin [get_pins -quiet -hierarchical */SE] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend gate_pins [list [pin_slew $pin] [get_full_name $pin]]
  }
}
set gate_pins [lsort -real -decreasing -index 0 $gate_pins]
puts [format "slew: %s clock-gate enable pins %d, worst %.1f ps (%s)" $corner [llength $gate_pins] {*}[lindex $gate_pins 0]]
