# ---------------------------------------------------------------------------
# handoff_check.tcl
# Top timing from the hand-off set alone
# ---------------------------------------------------------------------------

set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set report      $::env(REPORT)
set platform    $::env(PLATFORM_DIR)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The kit's cell groups in the two threshold flavours of the design
set process [dict get {slow SS typical TT fast FF} $corner]
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
    if {[llength $found] != 1} {
      error "expected one $group $flavour $process library, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $handoff_dir/ddm_top/ddm_rx_$corner.lib

read_verilog $handoff_dir/ddm_top/ddm_top.v
link_design ddm_top

read_sdc $handoff_dir/ddm_top/ddm_top_${mode}_$corner.sdc
read_spef $handoff_dir/ddm_top/ddm_top.spef

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test
# enable is held at 1, which leaves every gated register untimed in shift
# mode. The gates' test enables are held at 0 instead, so that the gates
# pass the clock.
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
    -filter "lib_pin_name == SE"]
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators -digits 2 >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# The worst slack overall rarely crosses a partition pin, so the paths
# that end at one and those that start at one are counted apart. Each
# endpoint counts with its worst path.
proc boundary {side} {
  set into ""
  set from ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set pins  [[$end path] pins]
    if {[regexp {^u_rx[0-9]+/} [get_full_name [lindex $pins 0]]]} {
      set into [expr {$into eq "" ? $slack : min($into, $slack)}]
    }
    foreach pin [lrange $pins 1 end] {
      if {[regexp {^u_rx[0-9]+/} [get_full_name $pin]]} {
        set from [expr {$from eq "" ? $slack : min($from, $slack)}]
        break
      }
    }
  }
  if {$into eq "" || $from eq ""} {
    error "no $side path ends or starts at a partition pin"
  }
  return [list $into $from]
}
lassign [boundary max] setup_into setup_from
lassign [boundary min] hold_into hold_from

puts [format "HANDOFF %s %s %.2f %.2f %.2f %.2f %.2f %.2f" $mode $corner \
  $setup $hold $setup_into $setup_from $hold_into $hold_from]
