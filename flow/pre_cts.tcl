# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 and up where M5 has 19, so the tree is built against M5.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the flops. Their clock pins are taken off here and joined to the
# nearest leaf of the register tree after it is built.
set ::eaw_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::eaw_macro_clocks $pin [$pin getNet]
  $pin disconnect
}

# clock pin slew
# Sign-off holds register clock pins to 60 ps at the typical corner, and
# run full-flat had eight leaves at 74.9 ps. The flow's limit is set at its
# slow corner, where slews run about a third above typical.
set_max_transition 70 -clock_path [all_clocks]
