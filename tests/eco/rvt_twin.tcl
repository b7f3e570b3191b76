set lef $::env(PLATFORM_LEF)
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(R_LEF)

# the ECO's own procs
set f [open $::env(ECO_SCRIPT)]
set source [read $f]
close $f
foreach name {routing_shapes rvt_twin} {
  set first [string first "proc $name " $source]
  set last [string first "\n\}\n" $source $first]
  eval [string range $source $first [expr {$last + 2}]]
}

set twin [rvt_twin [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]]
puts "rvt_twin BUFx3_ASAP7_75t_L: [expr {$twin eq "NULL" ? "NULL" : [$twin getName]}]"
