# ---------------------------------------------------------------------------
# detail_route.tcl
# Detailed route on the global-route guides
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_built_stage $build_dir/5_1_grt.odb
source [file join [file dirname [info script]] route_settings.tcl]

detailed_route \
  -output_drc $report_dir/5_2_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

save_stage 5_2_route
