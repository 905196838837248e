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
# Top tree
# ---------------------------------------------------------------------------

if {$level eq "ddm_top"} {
  source [file join [file dirname [info script]] clock_top.tcl]
}

# ---------------------------------------------------------------------------
# Partition tree
# ---------------------------------------------------------------------------

# The tree builder would put the memories on a macro tree of their own,
# clocked well apart from the registers. Their clock pins leave the root
# net while the tree is built. Each memory then gets a buffer of its own
# beside its clock pin, of the leaf buffers' type and driven from the
# input net of the nearest ungated leaf, so that it is clocked with the
# registers around it. Hung on the leaf net itself (run E), two memory
# pins at the end of a 20 um wire took three of the leaf's register clock
# pins to 71 ps of slew at the typical corner, against 60.
if {$level eq "ddm_rx"} {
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
  puts "Memory clock pins off the root: [llength $macro_pins]"

  # Small leaf clusters keep every clock pin within the 60 ps slew that
  # sign-off allows at the typical corner
  clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 12 \
    -sink_clustering_max_diameter 25 \
    -repair_clock_nets

  # A leaf qualifies when buffers alone lead back to the clock port, so
  # that no memory is clocked through a clock gate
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

  set dbu    [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*" [$inst getName]] && [on_free_tree $inst]} {
      lappend leaves $inst
    }
  }
  puts "Ungated leaf buffers: [llength $leaves]"
  set memory_buffers 0

  foreach iterm $macro_pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $leaves {
      lassign [$inst getLocation] bx by
      set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
      if {$best eq "" || $distance < $best_distance} {
        set best          $inst
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]
    incr memory_buffers
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_memory_$memory_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_memory_$memory_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "%s clock from %s beside the pin, a sibling of %s (%.1f um away)" \
      [[$iterm getInst] getName] [$buffer getName] [$best getName] $best_distance]
  }
}

# ---------------------------------------------------------------------------
# Repair against the built tree
# ---------------------------------------------------------------------------

estimate_parasitics -placement
read_built_sdc {estimate_parasitics -placement}

report_clock_skew
report_clock_latency -include_internal_latency

detailed_placement
clear_pin_channels
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(cts) -repair_tns 100 -skip_last_gasp
detailed_placement
clear_pin_channels
estimate_parasitics -placement
repair_timing -hold  -hold_margin  $hold_margin(cts) -allow_setup_violations
detailed_placement
clear_pin_channels
check_placement -verbose

# Mirroring runs in a session of its own (mirror.tcl): run in this one,
# after the hold buffers are made, it mirrored 15,655 or 15,656 cells of
# the top on byte-identical databases, and 15,656 in every run from the
# stored database
estimate_parasitics -placement
report_stage_timing 4_1_cts
save_stage 4_1_cts
