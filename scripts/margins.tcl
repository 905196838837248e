# ---------------------------------------------------------------------------
# margins.tcl
# Endpoint slacks of one stage database
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level       $::env(LEVEL)
set stage       $::env(STAGE)
set tech_dir    [file normalize $::env(TECH_DIR)]
set out_dir     [file normalize $::env(OUT_DIR)]
file mkdir $out_dir

source $tech_dir/settings.tcl
source $messages_tcl
set_thread_count 1

# ---------------------------------------------------------------------------
# Slow and fast corners
# ---------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $cell_libs($corner) {
    read_liberty -corner $corner $lib
  }
  if {$level eq "ddm_top"} {
    read_liberty -corner $corner $::env(PARTITION_DIR)/ddm_rx_$corner.lib
  } else {
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(ODB)

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The placed database is timed with ideal clocks, as the placement repair
# saw it. Every session keeps scan_en at 0 as the SDC sets it, so that a
# stage and the extracted database are timed in the same mode. The stages
# estimated, extracted_ideal and estimated_ideal time the routed database
# on the placement estimate, on its extraction with ideal clocks and on the
# placement estimate with ideal clocks, so that margin_parts.py can split a
# stage's optimism by cause.
set ideal [expr {$stage in {place extracted_ideal estimated_ideal}}]
if {!$ideal} {
  set ::clock_tree_built 1
}

proc read_stage_sdc {} {
  global project_dir level ideal
  read_sdc $project_dir/flow/sdc/${level}_func.sdc
  if {!$ideal} {
    set_propagated_clock [all_clocks]
  }
}

# As in the flow, a built stage reads the SDC once its parasitics are set,
# because the port budgets count from a register chosen on the latencies of
# that moment
set sdc_after_parasitics [expr {!$ideal}]
if {!$sdc_after_parasitics} {
  read_stage_sdc
}

# ---------------------------------------------------------------------------
# Parasitics of the stage
# ---------------------------------------------------------------------------

source $tech_dir/rc.tcl

switch $stage {
  place -
  estimated -
  estimated_ideal -
  cts {
    set_routing_layers \
      -signal [join $signal_layers($level) -] \
      -clock  [join $clock_layers($level) -]
    estimate_parasitics -placement
  }
  global_route {
    source $project_dir/flow/scripts/route_settings.tcl
    if {![grt::have_routes]} {
      error "[file tail $::env(ODB)] holds no global routes"
    }
    source $project_dir/flow/scripts/gcell_parasitics.tcl
    estimate_global_parasitics $out_dir/gcell
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out_dir/rcx.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out_dir/rcx.spef
    }
  }
  extracted_ideal {
    foreach corner {slow fast} {
      read_spef -corner $corner $out_dir/rcx.spef
    }
  }
  default {
    error "unknown stage $stage"
  }
}

# The SDC's port loads are timed wrongly until the parasitics are set again
if {$sdc_after_parasitics} {
  read_stage_sdc
  switch $stage {
    global_route {
      estimate_global_parasitics $out_dir/gcell
    }
    extracted {
      foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/rcx.spef
      }
    }
    default {
      estimate_parasitics -placement
    }
  }
}

# ---------------------------------------------------------------------------
# Endpoint slacks
# ---------------------------------------------------------------------------

# The pin's own slack property takes the worst corner, so the endpoints of
# each check are found at its corner alone. A pin reached in several path
# groups keeps its worst slack.
foreach {check corner delay} {setup slow max hold fast min} {
  set worst [dict create]
  set ends [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1000000 \
              -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set name  [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }

  set path $out_dir/${stage}_${check}.txt
  set file [open $path w]
  puts $file "unit [sta::time_ui_sta 1]"
  dict for {name slack} $worst {
    puts $file "$name $slack"
  }
  close $file
  puts "$check endpoints at the $corner corner: [dict size $worst] of [llength $ends] path ends, $path"
}

report_worst_slack -max
report_worst_slack -min
