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
read_sdc $::env(EAW_ROOT)/constraints/eaw_$::env(MODE).sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  # the kit has one extraction model, so every corner reads the same wires
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

