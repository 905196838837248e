# ---------------------------------------------------------------------------
# handoff.tcl
# Hand-off SDC of one level, mode and corner, and the netlist
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set mode        $::env(MODE)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $handoff_dir

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

# Each port budget counts from the register nearest the mean clock arrival.
# Sign-off times one corner a session and picks that register at each
# corner, so the hand-off SDC is written once for each mode and corner, each
# in a session with only that corner loaded. With the three corners loaded
# together, one register served all three, and port paths moved from
# sign-off's by the difference in arrival between the two registers.
set corner $::env(CORNER)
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
  puts [format "%s %s %s: mean register clock latency %.1f ps" $mode [get_full_name $clock] $corner \
    [mean_clock_arrival [get_full_name $clock]]]
}
if {$mode eq "shift"} {
  unset_case_analysis $gate_enables
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The timer writes the constraints as it holds them, with every reference
# pin resolved, so that the file reads without the project's SDC helpers
write_sdc -no_timestamp -digits 4 $handoff_dir/${level}_${mode}_$corner.sdc

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Fill and tap cells have no timing view and are left out. The GDS holds
# them.
if {$mode eq "func" && $corner eq "slow"} {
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
