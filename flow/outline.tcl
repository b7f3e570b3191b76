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
set fence_rows_min 8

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

# channel widths
# Every region gets the same cell density. The band over a macro column is
# shared by the regions on either side, and the weight macro takes its area
# from the center channel.
set free_area [expr {$core_width * $core_height - $macro_area}]
set density [expr {$cell_area * $growth / $free_area}]
set column_band [expr {$macro_width * $band}]
set share_count [dict create west 1 b 2 center 2 d 2 east 1]
set minimum [dict create west $macro_width b $macro_width \
  center [expr {2 * ($macro_width + $halo_x)}] d $macro_width east $macro_width]
foreach region {west b center d east} {
  set need [expr {[dict get $region_area $region] * $growth / $density}]
  set need [expr {$need - [dict get $share_count $region] * $column_band / 2}]
  if {$region eq "center"} {
    set need [expr {$need + $macro_width * $macro_height}]
  }
  dict set region_width $region [expr {max($need / $core_height, 0.0)}]
}

# regions below their minimum width are held there and the rest scaled
set free_width [expr {$core_width - 4 * $macro_width}]
set held {}
for {set pass 0} {$pass < 5} {incr pass} {
  set open_sum 0.0
  set held_sum 0.0
  dict for {region width} $region_width {
    if {$region in $held} {
      set held_sum [expr {$held_sum + [dict get $minimum $region]}]
    } else {
      set open_sum [expr {$open_sum + $width}]
    }
  }
  set scale [expr {($free_width - $held_sum) / $open_sum}]
  set changed 0
  dict for {region width} $region_width {
    if {$region ni $held && $width * $scale < [dict get $minimum $region]} {
      lappend held $region
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
}
dict for {region width} $region_width {
  dict set region_width $region [expr {$region in $held ? [dict get $minimum $region] : $width * $scale}]
}
set x $core_x1
set macro_y_south $core_y1
set macro_y_north [expr {floor(($core_y2 - $macro_height) / $track) * $track}]
set layout [dict create]
set column 0
foreach region {west b center d east} store {l1f l1d l23 l1i {}} orient {MY R0 MY R0 {}} {
  set width [expr {round([dict get $region_width $region] / $site) * $site}]
  if {$region eq "east"} {
    set width [expr {$core_x2 - $x}]
  }
  dict set layout region $region [list $x [expr {$x + $width}] [dict get $region_area $region]]
  set x [expr {$x + $width}]
  if {$store eq ""} {
    continue
  }
  dict set layout macro ${store}0 [list $x $macro_y_south $orient]
  dict set layout macro ${store}1 [list $x $macro_y_north $orient]
  set x [expr {$x + $macro_width}]
}

# weight macro
# It stands at the west side of the center channel, flush south, with its
# pins facing the rest of the channel.
lassign [dict get $layout region center] center_x1 center_x2
set weight_x [expr {$center_x1 + ceil($halo_x / $site) * $site}]
dict set layout macro wt [list $weight_x $macro_y_south MY]
set center_x [expr {($core_x1 + $core_x2) / 2}]

# pass-through pins and fences
# Each bit enters south and leaves north at the same x, 3 M5 tracks apart,
# and its two stages sit in fences of the same span at 40% and 60% of the
# core height.
set pt_pitch [expr {3 * $track}]
set pt_slots 297
set pt_span [expr {$pt_slots * $pt_pitch}]
set fence_rows [expr {max($fence_rows_min, int(ceil($fence_area * $growth / 2 / $fence_density / $pt_span / $row)))}]
set fence_height [expr {$fence_rows * $row}]
foreach name {lower upper} fraction {0.4 0.6} {
  set y_center [expr {$core_y1 + $fraction * $core_height}]
  set y1 [expr {$core_y1 + round(($y_center - $fence_height / 2 - $core_y1) / $row) * $row}]
  set x1 [expr {$core_x1 + round(($center_x - $pt_span / 2 - $core_x1) / $site) * $site}]
  set box [list $x1 $y1 [expr {$x1 + round($pt_span / $site) * $site}] [expr {$y1 + $fence_height}]]
  if {[lindex $box 1] < $core_y1 + $macro_height + $halo_y || [lindex $box 3] > $macro_y_north - $halo_y} {
    error "outline: the $name fence leaves the central band"
  }
  dict set layout fence $name $box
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
