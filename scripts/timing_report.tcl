# Worst setup and hold slack and total negative slack of each clock on a
# placed or routed database, one corner at a time, with placement parasitics
# or, with EXTRACT=1 on a routed database, wires extracted by OpenRCX.
# Run through the flow's environment with ODB, MODE and CORNER set:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/timing_report.tcl ODB=... MODE=func CORNER=slow

unset -nocomplain ::env(EAW_SCAN_FREE)

set corner $::env(CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
# clock wires as the flow estimates them after flow/pre_cts.tcl; with the
# platform's 51 ohm/um a long clock net read up to 66 ps slower (run
# full-flat)
set_wire_rc -clock -layer M5
# after the clock tree the SDC propagates the clocks
if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc $::env(EAW_ROOT)/constraints/eaw_$::env(MODE).sdc
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  # the kit has one extraction model, so every corner reads the same wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

foreach clock {core_clk axil_clk fab_clk} {
  foreach kind {max min} {
    set paths [find_timing_paths -path_group $clock -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "timing: $::env(MODE) $corner $clock $kind no paths"
      continue
    }
    set worst [get_property [lindex $paths 0] slack]
    set failing [find_timing_paths -path_group $clock -path_delay $kind -group_path_count 100000 \
                   -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "timing: %s %s %s %s worst %.1f ps total %.1f ps failing %d" \
            $::env(MODE) $corner $clock $kind $worst $total [llength $failing]]
  }
}

report_checks -path_group core_clk -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
