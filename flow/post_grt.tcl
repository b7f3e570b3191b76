# repair at global route
# The routed estimate shows slew that placement's did not (the clock gates'
# test-enable nets reached 0.66 ns in run full-flat), and hold at the macros'
# inputs moved with the wires, so design, setup and hold are repaired here.
# The stock repair is skipped because it ran hold at about 4 seconds an
# iteration with no cap.
estimate_parasitics -global_routing
# delay cells for hold, as after the tree (flow/post_cts.tcl)
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 5 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
