# ---------------------------------------------------------------------------
# correlation.tcl
# Global-route and extracted parasitics with endpoint slacks
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level       $::env(LEVEL)
set session     $::env(SESSION)
set out_dir     [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

source $project_dir/build/tech/settings.tcl
source $messages_tcl
set_thread_count 1

# ---------------------------------------------------------------------------
# Slow corner, mode func, built clock tree
# ---------------------------------------------------------------------------

foreach lib $cell_libs(slow) {
  read_liberty $lib
}
if {$level eq "ddm_top"} {
  read_liberty $::env(PARTITION_LIB)
} else {
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $project_dir/flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$session eq "grt"} {
  source $::env(RC_TCL)
  source $::env(ROUTE_SETTINGS)

  # The stage database keeps the flow's global routes as guides, which
  # estimate_parasitics reads. A fresh global_route (REROUTE) does not
  # reproduce them: at the top it detours some short nets by hundreds of um.
  if {$::env(REROUTE)} {
    global_route -congestion_iterations 50
  } elseif {![grt::have_routes]} {
    error "[file tail $::env(ODB)] holds no global routes"
  }
  report_wire_length -summary -global_route
  # The estimate that the global-route stage times and repairs with
  source $project_dir/flow/scripts/gcell_parasitics.tcl
  estimate_global_parasitics $out_dir/gcell
  file copy -force $out_dir/gcell/gcell_layer.spef $out_dir/grt.spef
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out_dir/rcx.spef
  read_spef $out_dir/rcx.spef
}

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

report_worst_slack -max
set file [open $out_dir/${session}_slack.txt w]
puts $file "unit [sta::time_ui_sta 1]"
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack ne "-INF" && abs($slack) < 1e20} {
    puts $file "[get_full_name $pin] $slack"
  }
}
close $file
puts "endpoint slacks: $out_dir/${session}_slack.txt"
