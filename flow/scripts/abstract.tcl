# ---------------------------------------------------------------------------
# abstract.tcl
# LEF and Liberty views of one level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner   $::env(CORNER)
set view_dir $build_dir/abstract
file mkdir $view_dir

foreach lib $cell_libs($corner) {
  read_liberty $lib
}
if {$level eq "ddm_top"} {
  read_liberty $partition_dir/ddm_rx_$corner.lib
} else {
  foreach lib $macro_libs {
    read_liberty $lib
  }
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The SDC leaves out its port drivers for this, because write_timing_model
# would fold the driver's delay into every arc of the view. It is read once
# the parasitics are set, as in every built stage (common.tcl).
set ::timing_model_views 1
set ::clock_tree_built   1
read_sdc $project_dir/flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

foreach port [all_inputs] {
  if {[get_property $port slew_max] > 0.0} {
    error "[get_full_name $port] has a driver in the view session, which the view would count into its arcs"
  }
}

set model $view_dir/${level}_$corner.model.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $model

# Every layer that the level's signals occupy is blocked over its whole
# area. A supply layer above the signal layers (the partition's M6) keeps
# only its straps, which the view gives as supply pins, so that the top
# routes across the partition between them (specification 6.2). The top's
# own view keeps every layer blocked.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
if {$corner eq "slow" && $level eq "ddm_rx"} {
  set top_signal [lindex $signal_layers($level) end]
  set free_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]} {
      lappend free_layers [$layer getName]
    }
  }
  # No signal or clock wire of the level may lie on a layer left free
  set file [open $build_dir/final.def]
  set in_nets 0
  set found {}
  while {[gets $file line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
      set in_nets 0
    } elseif {$in_nets} {
      foreach layer $free_layers {
        if {[regexp "(ROUTED|NEW) $layer " $line]} {
          dict incr found $layer
        }
      }
    }
  }
  close $file
  if {[dict size $found]} {
    error "signal wires above $top_signal: $found"
  }
  set file [open $view_dir/$level.lef]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set in_obs 0
  set drop 0
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $text eq "END"} {
      set in_obs 0
      set drop 0
    } elseif {$in_obs && [regexp {^LAYER (\S+)} $text -> layer]} {
      set drop [expr {$layer in $free_layers}]
    }
    if {!$drop} {
      lappend kept $line
    }
  }
  set file [open $view_dir/$level.lef w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "$level.lef: obstruction left off [join $free_layers {, }]"
}

# ---------------------------------------------------------------------------
# Clock insertion
# ---------------------------------------------------------------------------

# The view's clock tree arcs give the earliest and the latest register.
# The mean, for the tree above to balance against, goes in as a note.
set notes {}
foreach clock [all_clocks] {
  set source [get_full_name [lindex [get_property $clock sources] 0]]
  set mean   [mean_clock_arrival [get_full_name $clock]]
  dict set notes $source [format "/* mean register clock latency %.1f ps */" $mean]
  puts [format "%s: mean register clock latency %.1f ps" $source $mean]
}

# The top balances its tree against the partition's mean latency from its
# clock pin at the slow corner
if {$corner eq "slow" && [dict exists $notes clk_core]} {
  set file [open $report_dir/clock_latency.txt w]
  puts $file [format "%.1f" [mean_clock_arrival clk_core]]
  close $file
}

# ---------------------------------------------------------------------------
# Input transition limits
# ---------------------------------------------------------------------------

# Each input takes the transition limit of the cells that it drives inside
# the level. The view's setup and hold values are scalars taken at the
# transition of the sign-off driver at the pin (11 to 16 ps at the slow
# corner), which no wire from the top can meet, so flat timing of the
# netlists times the inputs at their real transitions.
set block [ord::get_db_block]

proc slew_limit {net} {
  set report [sta::redirect_string_begin; report_check_types -max_slew -net $net -digits 4; sta::redirect_string_end]
  set limit ""
  foreach {match value} [regexp -all -inline -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)$} $report] {
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  return $limit
}

# An input that drives nothing inside takes the largest limit of the others
set limits {}
set unread {}
set widest ""
foreach port [all_inputs] {
  set name  [get_full_name $port]
  set limit [slew_limit [[[$block findBTerm $name] getNet] getName]]
  if {$limit eq ""} {
    lappend unread $name
    continue
  }
  if {$widest eq "" || $limit > $widest} {
    set widest $limit
  }
  dict set limits $name [format "max_transition : %.2f;" $limit]
}
if {$widest eq ""} {
  error "no input of the level has a transition limit inside"
}
foreach name $unread {
  dict set limits $name [format "max_transition : %.2f;" $widest]
}
puts "Input limits: [dict size $limits] pins, [llength $unread] drive nothing inside"

# ---------------------------------------------------------------------------
# Output capacitance limits
# ---------------------------------------------------------------------------

# The output arcs are tables over load, so an output may take whatever its
# driver allows beyond the level's own wire and pins. The SPEF is read
# again, because the timer keeps a net's reduced model past a new load.
set_load 0 [all_outputs]
read_spef $build_dir/final.spef
set block [ord::get_db_block]

proc capacitance_check {net} {
  set report [sta::redirect_string_begin; report_check_types -max_capacitance -net $net -digits 4; sta::redirect_string_end]
  if {[regexp -line {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)$} $report -> limit load]} {
    return [list $limit $load]
  }
  return {}
}

# The timer checks no constant net, so a tied output reads its driver's
# limit at another instance of the same cell
proc capacitance_limit {master pin} {
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      set check [capacitance_check [$net getName]]
      if {[llength $check]} {
        return [lindex $check 0]
      }
    }
  }
  error "no instance of [$master getName] with a capacitance check"
}

foreach port [all_outputs] {
  set name   [get_full_name $port]
  set net    [[$block findBTerm $name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      error "$name also feeds [[$iterm getInst] getName] inside the level"
    }
    set driver $iterm
  }
  if {$driver eq ""} {
    error "$name has no driver"
  }
  set check [capacitance_check [$net getName]]
  if {[llength $check]} {
    lassign $check limit load
  } else {
    set limit [capacitance_limit [[$driver getInst] getMaster] [[$driver getMTerm] getName]]
    set load  [sta::capacitance_sta_ui [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]]
  }
  dict set limits $name [format "max_capacitance : %.2f;" [expr {floor(($limit - $load) * 100.0) / 100.0}]]
}

# Supply pins take no limit
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] 1
  }
}

# ---------------------------------------------------------------------------
# Limits into the view
# ---------------------------------------------------------------------------

# Each pin group takes its limit after its direction line
set file  [open $model]
set lines [split [read -nonewline $file] \n]
close $file
file delete $model

set written {}
set pin     ""
set output  {}
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    continue
  }
  if {$pin ne "" && [regexp {^(\s*)direction : (input|output);} $line -> indent]} {
    if {[dict exists $supplies $pin]} {
      set pin ""
      continue
    }
    if {![dict exists $limits $pin]} {
      error "$pin of the view has no limit"
    }
    lappend output $indent[dict get $limits $pin]
    if {[dict exists $notes $pin]} {
      lappend output $indent[dict get $notes $pin]
    }
    dict set written $pin 1
    set pin ""
  }
}
foreach name [dict keys $limits] {
  if {![dict exists $written $name]} {
    error "port $name has no pin group in the view"
  }
}

set file [open $view_dir/${level}_$corner.lib w]
puts $file [join $output \n]
close $file
puts [format "%s_%s.lib: %d pin limits" $level $corner [dict size $written]]
