# ---------------------------------------------------------------------------
# flat_timing.tcl
# Whole-hierarchy timing of one mode and corner
# ---------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set build_dir   $project_dir/build
set mode        $::env(MODE)
set corner      $::env(CORNER)
set out_dir     $::env(OUT_DIR)

source $build_dir/tech/settings.tcl

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_verilog $build_dir/ddm_rx/final.v
read_verilog $build_dir/ddm_top/final.v
link_design ddm_top

read_spef $build_dir/ddm_top/final.spef
for {set index 0} {$index < 8} {incr index} {
  read_spef -path u_rx$index $build_dir/ddm_rx/final.spef
}

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test
# enable is held at 1. While the shift SDC picks its reference registers,
# the gates' test enables are held at 0 instead, as in the hand-off
# session, so that the registers behind them count as they do at sign-off.
set gate_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
  -filter "lib_pin_name == SE"]
if {$mode eq "shift"} {
  suppress_msg 1521
  set_case_analysis 0 $gate_enables
}

set ::clock_tree_built 1
read_sdc $project_dir/flow/sdc/ddm_top_$mode.sdc
set_propagated_clock [all_clocks]

if {$mode eq "shift"} {
  unset_case_analysis $gate_enables
  source $project_dir/flow/scripts/shift_case.tcl
}

# ---------------------------------------------------------------------------
# Port budget references
# ---------------------------------------------------------------------------

# Every port delay must count from the register that the top's sign-off
# takes at this mode and corner, as its effective constraints give it
proc port_references {file} {
  set references {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^(set_(?:input|output)_delay) .*-clock \[get_clocks \{(\S+)\}\] (-min|-max) .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
            $line -> command clock side pin port]} {
      continue
    }
    dict set references "$command $side $port" [list $clock [string map {\\ {}} $pin]]
  }
  close $handle
  return $references
}

proc reference_mismatches {signoff_sdc flat_sdc} {
  if {![file exists $signoff_sdc]} {
    error "no sign-off constraints at $signoff_sdc: run the top's sign-off first"
  }
  set expected [port_references $signoff_sdc]
  set found    [port_references $flat_sdc]
  if {![dict size $expected]} {
    error "$signoff_sdc holds no port delay with a reference register"
  }
  set mismatches 0
  dict for {key reference} $expected {
    if {![dict exists $found $key]} {
      puts "reference: $key has no reference register, sign-off takes [join $reference { at }]"
      incr mismatches
    } elseif {[dict get $found $key] ne $reference} {
      puts "reference: $key counts from [join [dict get $found $key] { at }], sign-off from [join $reference { at }]"
      incr mismatches
    }
  }
  set registers {}
  foreach reference [dict values $found] {
    dict lappend registers {*}$reference
  }
  dict for {clock pins} $registers {
    puts "reference: $clock from [join [lsort -unique $pins] {, }]"
  }
  return [list $mismatches [dict size $expected]]
}

set flat_sdc $out_dir/${mode}_$corner.sdc
write_sdc -no_timestamp $flat_sdc
lassign [reference_mismatches \
  $::env(SIGNOFF_TIMING)/$mode/[dict get {slow SS fast FF} $corner]/effective.sdc $flat_sdc] \
  mismatches references

# An endpoint that no clock reaches is left out of every figure. Clock gate
# test enables are left out in shift mode, where scan_en has no budget.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [sta::redirect_string_end]
set untimed 0
foreach line [split $endpoint_log \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {$mode eq "shift" && [llength $pins] == 1
      && [string match ICG* [get_property [get_cells -of_objects $pins] ref_name]]} {
    continue
  }
  incr untimed
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set name   ${mode}_$corner
set report $out_dir/$name.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "FLAT %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps, untimed endpoints %d, reference mismatches %d of %d" \
        $mode $corner $setup $tns $hold $untimed $mismatches $references]
