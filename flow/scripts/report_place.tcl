# ---------------------------------------------------------------------------
# report_place.tcl
# Placed timing of one mode at the slow corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
load_stage $build_dir/3_place.odb $mode

set_routing_layers \
  -signal [join $signal_layers($level) -] \
  -clock  [join $clock_layers($level) -]
estimate_parasitics -placement

report_stage_timing 3_place_$mode

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set cells   0
set buffers 0
set slvt    0
set area    0.0
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} $name] || [$master isBlock]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

set file [open $report_dir/3_place_$mode.rpt a]
puts $file [format "cells %d, of which buffers %d, SLVT %d (%.1f%%), cell area %.1f um2" \
  $cells $buffers $slvt [expr {100.0 * $slvt / $cells}] $area]
close $file
