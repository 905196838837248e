# ---------------------------------------------------------------------------
# check_stage.tcl
# Constraint, macro and supply checks of a placed stage
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage   $::env(STAGE)
set mode    $::env(MODE)
set report  $report_dir/check_${stage}_$mode.txt
set failed  {}

read_slow_views
read_db $build_dir/$stage.odb

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every SDC object query must match: a warning while reading is a failure
utl::redirectStringBegin
read_sdc $project_dir/flow/sdc/${level}_$mode.sdc
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failed "sdc: $line"
  }
}
source $tech_dir/rc.tcl

# In shift mode the scan flip-flops' SE pins take the port's constant, so
# scan_en itself and the clock gates' test enables are left out
if {$mode eq "shift"} {
  release_clock_gates
}

utl::redirectStringBegin
check_setup -verbose
set setup_log [utl::redirectStringEnd]

proc clock_gate_pin {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 0
  }
  return [string match ICG* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
}

set heading ""
set excused 0
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line -> object]} {
    continue
  }
  if {$mode eq "shift" && ($object eq "scan_en" || [clock_gate_pin $object])} {
    incr excused
    continue
  }
  lappend failed "check_setup: $heading $object"
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failed "macro: [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failed "macro: [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failed "macro: [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failed "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend failed "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend failed "supply: [expr {$open_supplies - 20}] more supply pins are not connected"
}
# Before legalization the cells are off their rows, so only the grid and the
# macros are checked for connection
set grid_options [expr {[string match 3_3* $stage] ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend failed "supply: $net grid: $message"
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set file [open $report w]
puts $file "$level $stage $mode"
if {$excused} {
  puts $file "note: scan_en and $excused clock-gate test enables are held by sign-off's case analysis, not here"
}
foreach item $failed {
  puts $file "FAIL $item"
}
puts $file [expr {[llength $failed] ? "FAIL" : "PASS"}]
close $file
puts [exec cat $report]

if {[llength $failed]} {
  exit 1
}
