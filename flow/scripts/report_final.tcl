# ---------------------------------------------------------------------------
# report_final.tcl
# Extracted timing of the sign-off database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_built_stage $build_dir/final.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
read_built_sdc {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
  }
}
set_case_analysis 0 [get_ports scan_en]

report_stage_timing final_func
report_worst_slack -max
report_worst_slack -min
report_clock_skew
