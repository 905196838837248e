# ---------------------------------------------------------------------------
# global_route.tcl
# Global route, then repair on its parasitics
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] gcell_parasitics.tcl]

load_built_stage $build_dir/4_cts.odb
source [file join [file dirname [info script]] route_settings.tcl]

# The router takes its clock nets from the SDC's clocks and routes those
# between tree buffers on the clock layers; with no clock defined it routes
# them as signal nets, down to M2. The SDC is therefore read before the
# first route, and again once the parasitics are set (read_built_sdc).
read_built_sdc
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
estimate_global_parasitics $build_dir/gcell
read_built_sdc {estimate_global_parasitics $build_dir/gcell}
report_stage_timing 5_1_grt_before_repair

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Extraction reads slews up to 11% above this estimate in dense logic, so
# the limits keep a 20% margin here
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
clear_pin_channels
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt
estimate_global_parasitics $build_dir/gcell

repair_timing -setup -setup_margin $setup_margin(global_route) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin(global_route) -allow_setup_violations
global_route -start_incremental
detailed_placement
clear_pin_channels
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt

# The routes of the timing round detour some long spine nets past the slew
# limit, so slew and capacitance are repaired once more on them
estimate_global_parasitics $build_dir/gcell
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
clear_pin_channels
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_final.rpt

estimate_global_parasitics $build_dir/gcell
report_stage_timing 5_1_grt
save_stage 5_1_grt
