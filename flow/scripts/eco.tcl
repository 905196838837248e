# ---------------------------------------------------------------------------
# eco.tcl
# Hold repair on the routed database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_built_stage $build_dir/5_2_route.odb
source [file join [file dirname [info script]] route_settings.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage_timing 5_3_eco_before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Only new and resized cells move, and every net on them is routed again
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin(detail_route) -allow_setup_violations

set touched {}
set held    {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend touched $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Cells added or resized: [llength $touched], nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $report_dir/5_3_congestion.rpt

detailed_route \
  -output_drc $report_dir/5_3_eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

save_stage 5_3_eco
