# usage: POWER=build/release/power OUT=... openroad -no_init -no_splash -exit scripts/register_clock_power.tcl
# The power check reports a register's internal power as one figure. This
# repeats its session with the data pins of every register held still, so
# that what is left is the part drawn by the clock pin.

# inputs of the power check
namespace eval ::so {}
set file [open $::env(POWER)/power.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $file

foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER)/ports.sdc
source $::so::annotate

set registers [all_registers -cells]
set whole [dict create]
foreach register $registers {
  dict set whole [get_full_name $register] [sta::instance_power $register [sta::cmd_scene]]
}

# data pins held at their duty
foreach register $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
      sta::set_power_pin_activity $pin 0 [lindex $::so::activity($name) 1]
    }
  }
}

set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
foreach register $registers {
  set name [get_full_name $register]
  set clocked [sta::instance_power $register [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} $name] [get_property $register ref_name] {*}[lrange [dict get $whole $name] 0 2] [lindex $clocked 0]] \t]
}
close $table
puts "register_clock_power: [llength $registers] registers to $::env(OUT)"
