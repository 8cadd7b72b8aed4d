# ----------------------------------------------------------------------------
# detail_place_pre.tcl  Partial blockages removed before legalization
# ----------------------------------------------------------------------------

# The channel and pin-face blockages only steer global placement. The
# legalizer treats a partial blockage as a full one, which leaves the cells
# in the bank channels without a site, so they are removed here.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 980 "Removed $removed partial blockages before legalization"
