# Pin-face keep-outs steer global placement only. The detailed placer takes every blockage as hard, and the
# taps and endcaps beside the macros stand inside them, so the partial ones go before legalization.
set partial {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] < 100 } {
    lappend partial $blockage
  }
}
foreach blockage $partial {
  odb::dbBlockage_destroy $blockage
}
utl::info FLW 906 "released [llength $partial] partial placement blockages before legalization"
