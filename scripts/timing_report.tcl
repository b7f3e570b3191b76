# Worst setup and hold slack and total negative slack of each clock on a
# placed or routed database, one corner at a time, with placement parasitics
# or, with EXTRACT=1 on a routed database, wires extracted by OpenRCX.
# Run through the flow's environment with ODB, MODE and CORNER set:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/timing_report.tcl ODB=... MODE=func CORNER=slow

source [file join [file dirname [info script]] timing_setup.tcl]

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
