# ---------------------------------------------------------------------------
# common.tcl
# Settings and database loading shared by the stages
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set level       $::env(LEVEL)
set build_dir   [file normalize $::env(BUILD_DIR)]
set tech_dir    [file normalize $::env(TECH_DIR)]
set report_dir  $build_dir/reports
file mkdir $report_dir

source $tech_dir/settings.tcl
source $messages_tcl
set_thread_count $::env(THREADS)

# The stage margins of this level, as setup_margin(STAGE) and hold_margin(STAGE)
foreach key [array names setup_margin $level,*] {
  set stage [lindex [split $key ,] 1]
  set setup_margin($stage) $setup_margin($key)
  set hold_margin($stage)  $hold_margin($key)
}

# ---------------------------------------------------------------------------
# Partition views used at the top
# ---------------------------------------------------------------------------

set partition_dir  [file normalize [file join $build_dir .. ddm_rx abstract]]
set partition_lef  $partition_dir/ddm_rx.lef
set partition_lib  $partition_dir/ddm_rx_slow.lib

# ---------------------------------------------------------------------------
# Loading
# ---------------------------------------------------------------------------

# Liberty of the slow corner, with the partition's own view at the top
proc read_slow_views {} {
  global cell_libs macro_libs level partition_lib
  foreach lib $cell_libs(slow) {
    read_liberty $lib
  }
  if {$level eq "ddm_top"} {
    read_liberty $partition_lib
  } else {
    foreach lib $macro_libs {
      read_liberty $lib
    }
  }
}

# Slow and fast corners in one session, for hold repair
proc read_corner_views {} {
  global cell_libs macro_libs level partition_dir
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $cell_libs($corner) {
      read_liberty -corner $corner $lib
    }
    if {$level eq "ddm_top"} {
      read_liberty -corner $corner $partition_dir/ddm_rx_$corner.lib
    } else {
      foreach lib $macro_libs {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# A stage's input database with the slow corner (or both), the mode's SDC
# and the estimation parasitics
proc load_stage {odb {mode func} {corners slow}} {
  global project_dir level tech_dir dont_use
  if {$corners eq "slow"} {
    read_slow_views
  } else {
    read_corner_views
  }
  read_db $odb
  set_dont_use $dont_use(place)
  read_sdc $project_dir/flow/sdc/${level}_${mode}.sdc
  if {$mode eq "shift"} {
    release_clock_gates
  }
  source $tech_dir/rc.tcl
}

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test
# enable is held at 1, which leaves every gated register untimed in shift
# mode. Flow sessions of that mode hold the scan flip-flops' SE pins at 1 in
# place of the port, so the gates pass the clock. Sign-off reads the SDC as
# written.
proc release_clock_gates {} {
  set flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
}

proc load_built_stage {odb} {
  global level tech_dir dont_use
  read_corner_views
  read_db $odb
  set_dont_use $dont_use(place)
  source $tech_dir/rc.tcl
}

# Once the tree is built, the SDC is read with clocks propagated, so that
# the port budgets follow the mean clock arrival. Flow sessions leave scan_en
# free, so that shift paths get hold repair together with the functional
# ones. The budgets count from a register chosen on the latencies of the
# moment the SDC is read (port_reference.tcl), so a stage reads it once its
# parasitics are set. REFRESH sets them again, because the SDC's port loads
# are timed wrongly until they are.
proc read_built_sdc {{refresh {}}} {
  global project_dir level
  set ::clock_tree_built 1
  read_sdc $project_dir/flow/sdc/${level}_func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  uplevel #0 $refresh
}

# ---------------------------------------------------------------------------
# Memory pin channels
# ---------------------------------------------------------------------------

# The channels in front of the memory pins hold only the buffers of hold
# repair (holdN). The legalizer ignores their soft blockages, and a move
# out alone was undone by the next legalization. So any other cell that a
# tree or repair step leaves there is moved out to the logic side, and the
# legalization that follows runs with each channel made a hard blockage
# and the hold buffers in it locked. The hard blockages are removed again
# afterwards, so that later hold repair can still use the channels.
proc clear_pin_channels {} {
  set block [ord::get_db_block]
  set channels {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend channels [$blockage getBBox]
    }
  }
  set moved 0
  set held  {}
  foreach box $channels {
    set side [pin_channel_logic_side $box]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {![string match "CORE*" $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$inst isFixed]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] ||
          [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
        continue
      }
      if {[regexp {(^|/)hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        lappend held $inst
        continue
      }
      set west [expr {[$box xMin] - [$master getWidth]}]
      set east [$box xMax]
      set x    [expr {$side eq "east" ? $east : $west}]
      $inst setLocation $x [$cell yMin]
      incr moved
    }
  }
  if {$moved == 0} {
    return
  }
  puts "Pin channels: $moved cells moved out, [llength $held] hold buffers locked"
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  set hard {}
  foreach box $channels {
    lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  detailed_placement
  foreach blockage $hard {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# A channel lies against its memory's pin edge, so the logic is on the
# side away from the memory
proc pin_channel_logic_side {box} {
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$macro yMax] <= [$box yMin] || [$macro yMin] >= [$box yMax]} {
      continue
    }
    set west_gap [expr {[$box xMin] - [$macro xMax]}]
    set east_gap [expr {[$macro xMin] - [$box xMax]}]
    if {$west_gap >= 0 && $west_gap <= $reach} {
      return east
    }
    if {$east_gap >= 0 && $east_gap <= $reach} {
      return west
    }
  }
  error "pin channel at ([$box xMin], [$box yMin]) has no memory beside it"
}

# Cells added by the stage join the supply nets before the save
proc save_stage {name} {
  global build_dir
  if {[llength [[ord::get_db_block] getGlobalConnects]]} {
    global_connect
  }
  write_db $build_dir/$name.odb
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc report_stage_timing {name} {
  global report_dir
  set file $report_dir/$name.rpt
  report_tns                                          > $file
  report_wns                                          >> $file
  report_worst_slack -max                             >> $file
  report_worst_slack -min                             >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "%s: WNS %.1f ps, TNS %.1f ps" $name $wns $tns]
}
