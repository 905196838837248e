# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, then setup and hold repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/3_place.odb func both

set block [ord::get_db_block]

set_routing_layers \
  -signal [join $signal_layers($level) -] \
  -clock  [join $clock_layers($level) -]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder would put the memories and partitions on a macro tree of
# their own, clocked well apart from the registers. Their clock pins leave
# the root net while the tree is built and join the nearest leaf after.
set clock_net  [[$block findBTerm clk_core] getNet]
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "Macro clock pins off the root: [llength $macro_pins]"

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The top's tree keeps the same number of levels behind every clock gate,
# whose branches otherwise came out up to 250 ps ahead of the free tree
set tree_options {}
if {$level eq "ddm_top"} {
  lappend tree_options -balance_levels
}
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$tree_options

# ---------------------------------------------------------------------------
# Macro clock pins back onto the tree
# ---------------------------------------------------------------------------

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A buffer qualifies when buffers alone lead back to the clock port, so that
# no macro is clocked through a clock gate
proc on_free_tree {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk_core"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
  return 0
}

set dbu     [$block getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
  if {[string match "clkbuf_*" [$inst getName]] && [on_free_tree $inst]} {
    lappend buffers $inst
  }
}

if {$level eq "ddm_rx"} {
  # Memories join the nearest leaf, so that they are clocked with the
  # registers around them
  set candidates {}
  foreach inst $buffers {
    if {[string match "clkbuf_leaf_*" [$inst getName]]} {
      lappend candidates [list $inst 0.0]
    }
  }
  set target     0.0
  set wire_cost  1.0
} else {
  # A partition's own tree reaches its registers after its mean latency, so
  # its clock pin joins the tree where the arrival comes that much ahead of
  # the top's registers
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set file [open $build_dir/../ddm_rx/reports/clock_latency.txt]
  set partition_latency [string trim [read $file]]
  close $file
  set top_latency [mean_clock_arrival clk_core slow]
  set target      [expr {$top_latency - $partition_latency}]
  puts [format "Top registers %.1f ps, partition %.1f ps, target arrival %.1f ps" \
    $top_latency $partition_latency $target]
  set candidates {}
  foreach inst $buffers {
    lappend candidates [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
  set wire_cost 1.0
}
puts "Candidate clock buffers: [llength $candidates]"

foreach iterm $macro_pins {
  lassign [centre [$iterm getBBox]] x y
  set best      ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate inst arrival
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $wire_cost * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $inst
      set best_cost $cost
      set best_distance $distance
      set best_arrival  $arrival
    }
  }
  set net [[$best findITerm Y] getNet]
  $iterm connect $net
  puts [format "%s clock on %s, %.1f um away, arrival %.1f ps" [[$iterm getInst] getName] \
    [$net getName] $best_distance $best_arrival]
}
if {$level eq "ddm_top"} {
  estimate_parasitics -placement
  repair_clock_nets
}

# ---------------------------------------------------------------------------
# Repair against the built tree
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $project_dir/flow/sdc/${level}_func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -include_internal_latency

detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(cts) -repair_tns 100 -skip_last_gasp
repair_timing -hold  -hold_margin  $hold_margin(cts) -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 4_cts
save_stage 4_cts
