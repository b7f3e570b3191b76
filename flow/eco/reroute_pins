# Pins whose nets the ECO route (flow/eco/route.tcl) routes again although
# the edits do not touch them, one a line as the router names them. The
# router stopped on DRT-1231 (a pin without an access point) at this pin in
# run closure-2-eco's first try and again in run eco-rvt, 22 and 29 minutes
# into its first pass; make adds any further such pin to its copy of this
# list and tries again.
u_sequencer.height_last_q\[11\]$_DFF_P_/SE
