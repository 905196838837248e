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

if {$mode eq "shift"} {
  source $project_dir/flow/scripts/shift_case.tcl
}

# An endpoint that no clock reaches is left out of every figure. Clock gate
# test enables are left out in shift mode, where scan_en has no budget.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [sta::redirect_string_end]
set untimed 0
foreach line [split $endpoint_log \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {$mode eq "shift" && [llength $pins] == 1
      && [string match ICG* [get_property [get_cells -of_objects $pins] ref_name]]} {
    continue
  }
  incr untimed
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
puts [format "FLAT %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps, untimed endpoints %d" \
        $mode $corner $setup $tns $hold $untimed]
