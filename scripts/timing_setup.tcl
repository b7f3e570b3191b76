# Common set-up of scripts/timing_report.tcl and scripts/stall_path.tcl:
# one corner's Liberty, the database, the SDC of one mode and the
# parasitics (placement estimate, OpenRCX with EXTRACT=1, or a SPEF file
# given as SPEF, such as sign-off's extraction of the routed database).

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

# routed wires ahead of the constraints
# The SDC takes the mean clock arrival for its port budgets when it is read,
# so the wires are annotated first, as sign-off does. extract_parasitics
# keeps its result in the database, where the timer does not see it, so the
# extraction is written out and read back (without that, every net timed as
# its pin capacitance alone in run correlation).
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef eq "" && [info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  # the kit has one extraction model, so every corner reads the same wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/[file rootname [file tail $::env(ODB)]]_$corner.spef
  write_spef $spef
}
if {$spef ne ""} {
  read_spef $spef
}

read_sdc $::env(EAW_ROOT)/constraints/eaw_$::env(MODE).sdc
if {$spef eq ""} {
  estimate_parasitics -placement
}
