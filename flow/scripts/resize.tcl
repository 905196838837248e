# ---------------------------------------------------------------------------
# resize.tcl
# Electrical and setup repair after global placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_3_place_gp.odb

set_routing_layers \
  -signal [join $signal_layers($level) -] \
  -clock  [join $clock_layers($level) -]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_design

# Setup is repaired to the placement margin, which covers the estimation
# error until the clock tree is built
repair_timing -setup -setup_margin $setup_margin(place) -repair_tns 100 -skip_last_gasp

report_stage_timing 3_4_place_resized
save_stage 3_4_place_resized
