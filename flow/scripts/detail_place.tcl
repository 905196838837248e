# ---------------------------------------------------------------------------
# detail_place.tcl
# Legalization of the placed cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_4_place_resized.odb

set block [ord::get_db_block]

detailed_placement
optimize_mirroring

# The channels in front of the memory pins open to the hold buffers from
# here on. While hard, they also make check_placement count the taps in
# their rows as off the rows.
foreach blockage [$block getBlockages] {
  $blockage setSoft
}
check_placement -verbose

save_stage 3_5_place_dp
save_stage 3_place
