# ---------------------------------------------------------------------------
# flat_timing.tcl
# Whole-hierarchy timing of one mode and corner
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir   $project_dir/build
set mode        $::env(MODE)
set corner      $::env(CORNER)
set out_dir     $::env(OUT_DIR)

source $build_dir/tech/settings.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/ddm_rx/final.v
read_verilog $build_dir/ddm_top/final.v
link_design ddm_top

read_spef $build_dir/ddm_top/final.spef
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_rx$index $build_dir/ddm_rx/final.spef
}

set ::clock_tree_built 1
read_sdc $project_dir/flow/sdc/ddm_top_$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift mode the scan flip-flops' SE pins are held in
# place of the port, as in the flow
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -hierarchical -filter "lib_pin_name == SE" *]
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set name   ${mode}_$corner
set report $out_dir/$name.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "FLAT %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $mode $corner $setup $tns $hold]
