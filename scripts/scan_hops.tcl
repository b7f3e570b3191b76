# scan hops between flops of different clock gates, on a database from
# before the clock tree:  ODB=... openroad -no_init -exit scripts/scan_hops.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set hops 0
set across 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set driver [[$si getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
    continue
  }
  incr hops
  set from [[[$driver getInst] findITerm CLK] getNet]
  set to [[$inst findITerm CLK] getNet]
  if {$from ne $to} {
    incr across
  }
}
puts "scan hops: $hops between flops, $across of them between clock gates"
