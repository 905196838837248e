# ---------------------------------------------------------------------------
# vt_swap.tcl
# Setup recovery on the routed database without new wires
# ---------------------------------------------------------------------------

# On every path whose extracted setup slack at the slow corner is below
# VT_SWAP_SLACK, the LVT cells swap to their SLVT twins, which share the
# footprint and the pins, so that no wire changes. A swap that takes the
# fast corner's hold below the detailed-route margin is undone. Sourced by
# final.tcl with the ECO stage's SPEF read at both corners.
#
# The ECO stage's reroute of run 07 undid its own repair of the top's reset
# fan-out (-17.8 ps before it, -19.7 ps after), and a second ECO costs a
# second full detailed route.

set vt_swap_slack 5.0
set vt_swap_hold  $hold_margin(detail_route)

proc worst_slack_at {corner min_max} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    return ""
  }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $base]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {$twin eq ""} {
    return ""
  }
  return [get_full_name [lindex $twin 0]]
}

set swapped  {}
set undone   0
puts [format "VT swap before: setup %.1f ps (slow), hold %.1f ps (fast)" \
  [worst_slack_at slow max] [worst_slack_at fast min]]
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -sort_by_slack \
    -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $vt_swap_slack]]
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin  [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $candidates $name] || $name in $swapped} {
        continue
      }
      set twin [slvt_twin [get_property $inst ref_name]]
      if {$twin ne ""} {
        dict set candidates $name [list [get_property $inst ref_name] $twin]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  set round_swaps 0
  dict for {name masters} $candidates {
    lassign $masters old new
    replace_cell [get_cells $name] [lindex [split $new /] end]
    if {[worst_slack_at fast min] < $vt_swap_hold} {
      replace_cell [get_cells $name] $old
      incr undone
    } else {
      lappend swapped $name
      incr round_swaps
    }
  }
  puts [format "VT swap round %d: %d paths, %d cells swapped, setup %.1f ps" \
    $round [llength $paths] $round_swaps [worst_slack_at slow max]]
  if {$round_swaps == 0} {
    break
  }
}
puts [format "VT swap after: %d cells swapped, %d undone for hold; setup %.1f ps (slow), hold %.1f ps (fast)" \
  [llength $swapped] $undone [worst_slack_at slow max] [worst_slack_at fast min]]
