# pass-through flops unpadded
# Their fences are packed to the flop count, so the detailed-placement
# padding would not fit there (DPL-0011 on the fence members).
foreach group [[ord::get_db_block] getGroups] {
  foreach inst [$group getInsts] {
    dpl::set_padding_inst $inst 0 0
  }
}
