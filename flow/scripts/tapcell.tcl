# ---------------------------------------------------------------------------
# tapcell.tcl
# Rows cut around the memories, well taps and end caps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_2_floorplan_scan.odb

# Taps alternate between rows 25 um apart, so every well has a tap each
# 25 um and no cell lies more than 12.5 um from one (the rule is 30 um)
tapcell \
  -distance        25 \
  -tapcell_master  $tap_cell \
  -endcap_master   $tap_cell \
  -halo_width_x    0.5 \
  -halo_width_y    1.5

save_stage 2_3_floorplan_tapcell
