# ---------------------------------------------------------------------------
# shift_case_check.tcl
# Shift-mode case rule on a gated three-flop chain
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set case_dir    $project_dir/tests/cases/shift_gate
set rule        [expr {[info exists ::env(SHIFT_RULE)] ? $::env(SHIFT_RULE) : "$project_dir/flow/scripts/shift_case.tcl"}]

source $project_dir/build/tech/settings.tcl
foreach lib $cell_libs(slow) {
  read_liberty $lib
}
read_verilog $case_dir/three_flops.v
link_design three_flops
read_sdc $case_dir/three_flops.sdc
source $rule

# ---------------------------------------------------------------------------
# Paths into and out of the gated flip-flop
# ---------------------------------------------------------------------------

set failed 0
foreach {check delay pin} {setup max middle/SI hold min middle/CLK} {
  if {$check eq "setup"} {
    set paths [find_timing_paths -path_delay $delay -to [get_pins $pin]]
  } else {
    set paths [find_timing_paths -path_delay $delay -from [get_pins $pin]]
  }
  if {[llength $paths] == 0} {
    puts "SHIFT CASE FAIL: no $check path at $pin"
    set failed 1
  } else {
    puts [format "SHIFT CASE %s at %s: slack %.1f ps" $check $pin \
            [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}

puts [expr {$failed ? "SHIFT CASE FAIL" : "SHIFT CASE PASS"}]
