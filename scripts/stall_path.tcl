# Paths of the output stall: from the output stage's room register
# (u_stream_out.room) and from the port m_axis_tready, which reach the load
# enables of every unit in one cycle. Prints the worst setup path from each
# start, the ten worst endpoints from each, the number of endpoints that
# each reaches, and the fan-out of
# the room register's output net and of the port's net.
# Run through the flow's environment like scripts/timing_report.tcl (ODB,
# MODE, CORNER; PROPAGATED=1 after the tree; SPEF=file for extracted wires).

source [file join [file dirname [info script]] timing_setup.tcl]

set room [get_pins -quiet u_stream_out.room*/Q*]
if {[llength $room] == 0} {
  error "stall_path: no register u_stream_out.room in the database"
}
foreach pin $room {
  set net [get_nets -of_objects $pin]
  puts [format "stall: %s drives net %s with fanout %d" [get_full_name $pin] \
          [get_full_name $net] [expr {[llength [get_pins -of_objects $net]] - 1}]]
}
set port_net [get_nets m_axis_tready]
puts [format "stall: port m_axis_tready net %s fanout %d" [get_full_name $port_net] \
        [expr {[llength [get_pins -of_objects $port_net]]}]]

foreach {label from} [list room $room tready [get_ports m_axis_tready]] {
  set paths [find_timing_paths -from $from -path_delay max -group_path_count 10 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "stall_path: no path from $label"
  }
  foreach path $paths {
    puts [format "stall: %s %s %s from %s to %s arrival %.1f ps slack %.1f ps" \
            $::env(MODE) $::env(CORNER) $label [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] \
            [get_property [lindex [get_property $path points] end] arrival] \
            [get_property $path slack]]
  }
  # a later search frees the paths of the earlier one, so count last
  set reached [find_timing_paths -from $from -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1]
  puts [format "stall: %s reaches %d endpoints" $label [llength $reached]]
  report_checks -from $from -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
