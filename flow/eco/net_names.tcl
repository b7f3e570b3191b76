# ECO on a routed database: a net that shares its name with an instance is
# renamed, since Verilog gives both one name space and Yosys and Icarus
# then refuse the netlist. Run full-flat's axil_clk balance buffers and
# their nets had one name each (axil_balance12127 and so on); the flow now
# names them apart (flow/balance_clocks.tcl), and this stage mends databases
# made before that. Only names change: no cell, wire or via moves.
# Run with: ODB=... openroad -no_init -no_splash -exit flow/eco/net_names.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new ${name}_net
    if {[$block findNet $new] ne "NULL"} {
      error "eco: $new exists already"
    }
    $net rename $new
    puts "eco: net $name renamed $new"
    incr renamed
  }
}
puts "eco: $renamed nets renamed"
write_db $::env(ODB)
