# routed layout picture for the README and the run records: cells, macros,
# supply straps and signal wires, no heat map
#   ODB=... PNG=... QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_routed.tcl
read_db $::env(ODB)
gui::show "source [file join [file dirname [info script]] layout_routed_view.tcl]" false
