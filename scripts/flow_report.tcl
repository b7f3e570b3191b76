# Reads a placed database with one mode's SDC, as sign-off reads it, and
# prints the tool's own checks for CI to read. Run through the flow's
# environment: make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/flow_report.tcl
# with ODB and MODE (func or shift) set, or with ODB and NET (VDD or VSS)
# for the power grid check of that supply net, which reads no constraints
# and is the same in both modes, so CI runs it once a net, beside the modes.

if {[info exists ::env(NET)] && $::env(NET) ne ""} {
  read_db $::env(ODB)
  puts "== check_power_grid $::env(NET)"
  if {[catch {check_power_grid -net $::env(NET)} message]} {
    puts "power grid $::env(NET): $message"
  } else {
    puts "power grid $::env(NET): connected"
  }
  puts "== end check_power_grid $::env(NET)"
  return
}

# The flow leaves the test inputs free, but sign-off holds them.
unset -nocomplain ::env(EAW_SCAN_FREE)

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

puts "== read_sdc $::env(MODE)"
read_sdc $::env(EAW_ROOT)/constraints/eaw_$::env(MODE).sdc
puts "== end read_sdc"

puts "== check_placement"
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
} else {
  puts "placement: legal"
}
puts "== end check_placement"

