# register arrays
# Each array is mapped here to one word of flops an element, named as the
# RTL names it (entry[3][5]). Left to synthesis, its memory ports were
# widened into one word (thr_q[7][6] became thr_q[0][118]), and without
# memory inference the front end flattens the array (entry[53]); either way
# the rtl check found no partner for those registers.
memory -nowiden

# number the registers of every module
set registers {t:$dff t:$aldff t:$adff t:$sdff t:$dffe t:$adffe t:$sdffe t:$sdffce t:$dffsr t:$dffsre}
proc register_paths {registers} {
  return [split [string trim [tee -q -s result.string select -list {*}$registers]] \n]
}
proc register_index {path} {
  set slash [string first / $path]
  return [rtlil::get_attr -uint [string range $path 0 [expr {$slash - 1}]] [string range $path [expr {$slash + 1}] end] register_index]
}
set index 0
foreach path [register_paths $registers] {
  setattr -set register_index [incr index] $path
}

# registers that the flat design reads
design -save hierarchical
flatten
opt_clean
set read [dict create]
foreach path [register_paths $registers] {
  dict set read [register_index $path] 1
}
design -load hierarchical

# Those are kept, so that synthesis neither merges equal registers nor
# renames them, and the rtl check finds each one by its RTL name.
foreach path [register_paths $registers] {
  if {[dict exists $read [register_index $path]]} {
    setattr -set keep 1 $path
  }
}
setattr -unset register_index {*}$registers
