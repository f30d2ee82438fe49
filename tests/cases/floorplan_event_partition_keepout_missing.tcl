# The keep-out of one bank removed
# expect: macro u_bank_1_1.u_macro has no keep-out

set block [ord::get_db_block]
set bank [$block findInst u_bank_1_1.u_macro]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq $bank} {
    odb::dbBlockage_destroy $blockage
  }
}
