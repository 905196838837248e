# ---------------------------------------------------------------------------
# handoff.tcl
# Hand-off netlist and SDC of one level and mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode        $::env(MODE)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $handoff_dir

# ---------------------------------------------------------------------------
# Design at every corner
# ---------------------------------------------------------------------------

# With the three corners loaded, each port budget counts from the register
# nearest the mean clock arrival at all of them, so one SDC serves each
# corner's run
define_corners slow typical fast
foreach corner {slow typical fast} {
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
read_db $build_dir/final.odb

# Read once for all corners, the SPEF left the typical and fast clock
# arrivals 3 to 6 ps short of a session with that corner alone
foreach corner {slow typical fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test
# enable is held at 1. While the shift SDC picks its reference registers,
# the gates' test enables are held at 0 instead, so that the registers
# behind them count as they do at sign-off. The hold is lifted before the
# SDC is written.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
if {$mode eq "shift"} {
  suppress_message STA 1521
  set_case_analysis 0 $gate_enables
}

set ::clock_tree_built 1
read_sdc $project_dir/flow/sdc/${level}_${mode}.sdc
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  foreach corner {slow typical fast} {
    puts [format "%s %s %s: mean register clock latency %.1f ps" $mode [get_full_name $clock] $corner \
      [mean_clock_arrival [get_full_name $clock] $corner]]
  }
}
if {$mode eq "shift"} {
  unset_case_analysis $gate_enables
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The timer writes the constraints as it holds them, with every reference
# pin resolved, so that the file reads without the project's SDC helpers
write_sdc -no_timestamp -digits 4 $handoff_dir/${level}_$mode.sdc

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Fill and tap cells have no timing view and are left out. The GDS holds
# them.
if {$mode eq "func"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[get_lib_cells -quiet [$master getName]] eq ""} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/$level.v
  puts "Netlist without [llength $physical] physical-only masters"
}
