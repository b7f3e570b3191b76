# Outline and layout of eaw from the synthesized netlist. Writes outline.mk
# (DIE_AREA, CORE_AREA) and layout.tcl (the eaw_layout dict that the
# floorplan hooks read) into LAYOUT_DIR.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $::env(NETLIST)
link_design eaw

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([[$db getTech] getDbUnitsPerMicron])}]

# grid and margins
set margin 2.16
set row 0.27
set site 0.054
set track 0.048
set halo_x 1.08
set halo_y 0.54
set band_min 30.0
# Fences at 50% converged long before the rest of the core and then stopped
# global placement as divergent (GPL-0307).
set fence_density 0.35

# Placement removes the synthesis buffers and adds port and repair buffers
# in about equal measure, so the placed area is taken as the synthesized area
# with scan flops.
set growth 1.0

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# scan twin of a flop, as the floorplan hook swaps it
proc scan_twin {name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

# unit of each instance
# Synthesis flattens the design, so only registers, clock gates and macros
# keep their unit's instance name (u_l1f.m0_addr... and so on). Every other
# cell takes the unit of the nearest named cell, found breadth first through
# nets of up to 32 pins, so that clock, reset and enable trees do not carry
# one unit into another.
proc unit_name {name} {
  if {[regexp {^(u_[a-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

proc units_of_instances {} {
  global block
  set unit_of [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set unit [unit_name [$inst getName]]
    if {$unit ne "" && ![[$inst getMaster] isBlock]} {
      dict set unit_of [$inst getName] $unit
      lappend queue $inst
    }
  }
  if {![llength $queue]} {
    error "outline: no instance carries a unit's name"
  }
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set iterms [$net getITerms]
      if {[llength $iterms] > 32} {
        continue
      }
      foreach other $iterms {
        set neighbour [$other getInst]
        if {![dict exists $unit_of [$neighbour getName]]} {
          dict set unit_of [$neighbour getName] $unit
          lappend queue $neighbour
        }
      }
    }
  }
  return $unit_of
}
set unit_of [units_of_instances]

# areas by unit
set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
set macro_width 0.0
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    set macro_width [expr {[$master getWidth] / $dbu}]
    set macro_height [expr {[$master getHeight] / $dbu}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set unit top
  if {[dict exists $unit_of [$inst getName]]} {
    set unit [dict get $unit_of [$inst getName]]
  }
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
}

# unit regions, west to east
# Level-1 forward and inverse units are split between their horizontal steps
# at the edge and their vertical steps beside the stores.
set unit_regions {
  u_regs                  west   1.0
  u_core_reset_sync       west   1.0
  u_axil_reset_sync       west   1.0
  u_core_reset_axil_sync  west   1.0
  u_stream_in             west   1.0
  u_fwd_l1                west   0.5
  u_fwd_l1                b      0.5
  u_l1f                   b      1.0
  u_l1d                   b      1.0
  u_sequencer             center 1.0
  u_fwd_l23               center 1.0
  u_wt                    center 1.0
  u_inv_l23               d      1.0
  u_l23                   d      1.0
  u_l1i                   d      1.0
  u_inv_l1                d      0.5
  u_inv_l1                east   0.5
  u_stream_out            east   1.0
}
set region_area [dict create west 0.0 b 0.0 center 0.0 d 0.0 east 0.0]
set fence_area 0.0
dict for {unit area} $unit_area {
  if {$unit eq "top"} {
    dict set region_area center [expr {[dict get $region_area center] + $area}]
    continue
  }
  if {$unit eq "u_passthru"} {
    set fence_area [expr {$fence_area + $area}]
    continue
  }
  set matched 0
  foreach {pattern region share} $unit_regions {
    if {$unit eq $pattern} {
      dict set region_area $region [expr {[dict get $region_area $region] + $share * $area}]
      set matched 1
    }
  }
  if {!$matched} {
    puts "outline: $unit has no region, counted in the center channel"
    dict set region_area center [expr {[dict get $region_area center] + $area}]
  }
}
if {$fence_area == 0.0} {
  error "outline: no u_passthru unit in the netlist"
}

# core outline
# The outline is fixed at RTL freeze. It gives 54% utilization at 1.6:1 to
# the cell area that the release 1.2 netlist is expected to reach after the
# tree and hold repair (17,094 um2 from 13,754 um2 synthesized, see the
# floorplan document) with 6,320 um2 of macros, so placement starts lower
# and the tree and repair fill it.
set core_width 263.52
set core_height 164.70
set band [expr {$core_height - 2 * $macro_height}]
if {$band < $band_min} {
  error "outline: central band of $band um is below $band_min um"
}
set core_x1 $margin
set core_y1 $margin
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]

# channels and macro columns
# Release 1.2's channel widths and macro origins are held fixed, so that a
# new netlist keeps the block's footprint for chip integration. Each entry
# is a region's west and east edge; the store's macro pair stands at the
# east edge, flush south and north.
set macro_y_south $core_y1
set macro_y_north [expr {floor(($core_y2 - $macro_height) / $track) * $track}]
set region_edges {
  west   2.160   21.330
  b      38.050  65.428
  center 82.148  128.318
  d      145.038 232.248
  east   248.968 265.680
}
set layout [dict create]
foreach {region x1 x2} $region_edges store {l1f l1d l23 l1i {}} orient {MY R0 MY R0 {}} {
  dict set layout region $region [list $x1 $x2 [dict get $region_area $region]]
  if {$store eq ""} {
    continue
  }
  dict set layout macro ${store}0 [list $x2 $macro_y_south $orient]
  dict set layout macro ${store}1 [list $x2 $macro_y_north $orient]
}
if {abs($x2 - $core_x2) > 0.001} {
  error "outline: the east region ends at $x2, not at the core edge"
}
set free_area [expr {$core_width * $core_height - $macro_area}]
set density [expr {$cell_area * $growth / $free_area}]

# weight macro
# It stands at the west side of the center channel, flush south, with its
# pins facing the rest of the channel.
lassign [dict get $layout region center] center_x1 center_x2
set weight_x [expr {$center_x1 + ceil($halo_x / $site) * $site}]
dict set layout macro wt [list $weight_x $macro_y_south MY]

# pass-through pins and fences
# Each bit enters south and leaves north at the same x, 3 M5 tracks apart,
# and its two stages sit in fences at 40% and 60% of the core height, held
# at release 1.2's boxes.
set pt_pitch [expr {3 * $track}]
dict set layout fence lower {112.536 63.990 155.304 72.090}
dict set layout fence upper {112.536 96.930 155.304 105.030}
foreach name {lower upper} {
  lassign [dict get $layout fence $name] x1 y1 x2 y2
  if {$y1 < $core_y1 + $macro_height + $halo_y || $y2 > $macro_y_north - $halo_y} {
    error "outline: the $name fence leaves the central band"
  }
  set fence_fill [expr {$fence_area * $growth / 2 / (($x2 - $x1) * ($y2 - $y1))}]
  if {$fence_fill > $fence_density} {
    error [format "outline: the %s fence would be %.2f full, above %.2f" $name $fence_fill $fence_density]
  }
}

dict set layout core [lmap value [list $core_x1 $core_y1 $core_x2 $core_y2] {format %.3f $value}]
dict set layout die [lmap value [list 0 0 [expr {$core_x2 + $margin}] [expr {$core_y2 + $margin}]] {format %.3f $value}]
dict set layout halo [list $halo_x $halo_y]
dict set layout pt_pitch $pt_pitch
dict set layout west_pitch [expr {6 * $track}]
dict set layout cell_area $cell_area
dict set layout macro_area $macro_area
dict set layout growth $growth
dict set layout density $density

set out [open $::env(LAYOUT_DIR)/layout.tcl w]
puts $out "# generated by flow/outline.tcl from [file tail $::env(NETLIST)]"
puts $out "set ::eaw_layout [list $layout]"
close $out

set out [open $::env(LAYOUT_DIR)/outline.mk w]
puts $out "# generated by flow/outline.tcl from [file tail $::env(NETLIST)]"
puts $out "export DIE_AREA = [dict get $layout die]"
puts $out "export CORE_AREA = [dict get $layout core]"
close $out

puts [format "outline: cells %.0f um2 (scan), macros %.0f um2, core %.2f x %.2f um, band %.2f um, density %.3f" \
  $cell_area $macro_area $core_width $core_height $band $density]
dict for {region span} [dict get $layout region] {
  puts [format "outline: %-6s x %.2f to %.2f, %.0f um2 of cells" $region {*}$span]
}
