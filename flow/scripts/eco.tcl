# ---------------------------------------------------------------------------
# eco.tcl
# Timing repair on the extracted routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_built_stage $build_dir/5_2_route.odb
source [file join [file dirname [info script]] route_settings.tcl]

set block [ord::get_db_block]

# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps) replace the stage's own
# margins, so that the stage can be tried with others
set eco_setup_margin $setup_margin(eco)
set eco_hold_margin  $hold_margin(eco)
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
puts "ECO margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps"

# ---------------------------------------------------------------------------
# Procedures
# ---------------------------------------------------------------------------

# The rules hold one model, so both corners read the same extraction
proc extract_corners {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc report_corners {name} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $name $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  report_check_types -max_slew -max_capacitance -violators
}

# Master and location of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of every signal net
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# ---------------------------------------------------------------------------
# Extracted timing before the repair
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_corners 5_3_eco_before
read_built_sdc {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco_before.spef
  }
}
report_corners before

set cells_before [cell_states]
set pins_before  [net_pins]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental

# Slew on the extracted parasitics (slew_split.tcl): repair_design below
# sees only a wire-load model here. Every net is routed again after the
# repair, and on build E's top that moved the worst load of a net by a
# factor of 0.81 to 1.19 (nets over 200 ps before and after), so loads over
# 1/1.19 of their limit (a 16% margin) count. The partition keeps the stage
# as it was: its build has no load over the limit after this stage, and a
# changed partition changes the views that every top stage reads.
if {$level eq "ddm_top"} {
  source [file join [file dirname [info script]] slew_split.tcl]
  set slew_nets [slew_over_margin 0.16 {slow fast} [library_slew_limit]]
  puts "ECO: [dict size $slew_nets] nets with loads over 84% of the slew limit"
  slew_split [lsort [dict keys $slew_nets]] slew_split
}

repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin

# Unchanged cells are locked, so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
clear_pin_channels
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

# ---------------------------------------------------------------------------
# Changes
# ---------------------------------------------------------------------------

# The report lists every cell added, resized, moved or removed, and every
# net whose pins or cells changed. Every other net keeps its pins and its
# guides, and is routed again on them below.
set cells_after [cell_states]
set changed {}
set file [open $report_dir/5_3_eco_changes.txt w]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    puts $file "cell $name added [lindex $state 0]"
    dict set changed $name 1
  } elseif {[dict get $cells_before $name] ne $state} {
    puts $file "cell $name changed [dict get $cells_before $name] -> $state"
    dict set changed $name 1
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    puts $file "cell $name removed [lindex $state 0]"
    dict set changed $name 1
  }
}

set pins_after [net_pins]
set inside  0
set outside 0
dict for {name pins} $pins_after {
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed [file dirname $pin]]} {
      set touched 1
    }
  }
  if {$touched} {
    puts $file "net $name"
    incr inside
  } else {
    incr outside
  }
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    puts $file "net $name removed"
    incr inside
  }
}
close $file
puts "ECO: [dict size $changed] cells and $inside nets changed, $outside nets kept"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# A detailed route over the old wires of the untouched nets left shorts
# that it did not clear, so every signal wire is routed again on its
# global-route guides, which only the nets of the ECO changed
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
detailed_route \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: $violations routing violations left"
}

# The database is written before the extraction, which drops the router's
# patches (the first build of this stage lost them: 7,926 M2 minimum-area
# markers at sign-off)
save_stage 5_3_eco

# ---------------------------------------------------------------------------
# Extracted timing after the repair
# ---------------------------------------------------------------------------

extract_corners 5_3_eco_after
report_corners after
