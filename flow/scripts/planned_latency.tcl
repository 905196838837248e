# ---------------------------------------------------------------------------
# planned_latency.tcl
# Clock latencies of the designed top structure, for timing before the tree
# ---------------------------------------------------------------------------

# Used by scripts/margin_parts.py --planned-latency, and by the placement
# stages of trial T1 (runs/09_margins_wires.rst, commit 12d988f).
#
# Before the tree is built the clocks are ideal. The top's clock structure
# (specification 7.3) clocks each partition's pin earlier than the top's
# registers by the partition's own mean latency, so that the registers of
# both are clocked together. Timing before the tree gives the partition
# pins that offset, as the tree will build it. With the pins at zero, paths
# into a partition read about one partition latency (190 ps) better before
# the tree than after it, and paths out of one as much worse. The
# partition's latency is the one that its slow timing view was written
# with, the same figure that the tree's delay lines are set to.
proc set_planned_latency {level latency_file} {
  if {$level ne "ddm_top"} {
    return
  }
  if {![file exists $latency_file]} {
    error "set_planned_latency: $latency_file does not exist"
  }
  set file [open $latency_file]
  set latency [string trim [read $file]]
  close $file
  if {![string is double -strict $latency] || $latency <= 0} {
    error "set_planned_latency: $latency_file holds no latency"
  }
  set pins [get_pins -of_objects [get_cells -filter "ref_name == ddm_rx" *] -filter "lib_pin_name == clk_core"]
  if {[llength $pins] == 0} {
    error "set_planned_latency: no partition clock pin"
  }
  set_clock_latency [expr {-$latency}] $pins
  puts [format "Planned latency: %d partition clock pins at -%.1f ps" [llength $pins] $latency]
}
