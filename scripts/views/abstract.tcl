# usage: VIEWS_ODB=... VIEWS_OUT=... openroad -no_init -no_splash -exit scripts/views/abstract.tcl

set out $::env(VIEWS_OUT)
read_db $::env(VIEWS_ODB)

# abstract
# Every layer from M1 to M9 carries the block's wires or grid, so each is
# blocked whole except at the pins.
write_abstract_lef -bloat_occupied_layers $out/eaw.lef

# netlist with supplies and every physical cell, for LVS and power at the top
write_verilog -include_pwr_gnd $out/eaw_physical.v

set block [ord::get_db_block]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pins [[$box getTechLayer] getName]
    }
  }
}
puts "views: [llength [$block getBTerms]] ports, pin shapes by layer: $pins"
