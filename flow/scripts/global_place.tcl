# ---------------------------------------------------------------------------
# global_place.tcl
# Global placement and scan stitching
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_floorplan.odb

set port_buffer BUFx4_ASAP7_75t_L

set_routing_layers \
  -signal [join $signal_layers($level) -] \
  -clock  [join $clock_layers($level) -]

# ---------------------------------------------------------------------------
# Ties and ports
# ---------------------------------------------------------------------------

# Synthesis gives one tie cell of each kind for the whole netlist
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs under case analysis, so scan_en gets its
# port buffer here
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell $port_buffer -net [get_nets [$scan_enable getName]] \
  -buffer_name scan_en_buffer -net_name scan_en_buffered

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Chains are not stitched yet, so SI pins are open and the placer is not
# pulled by scan wiring
global_placement \
  -density              0.60 \
  -timing_driven \
  -routability_driven \
  -pad_left             1 \
  -pad_right            1

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

set record [open $report_dir/scan_chains.txt w]

if {$level eq "ddm_rx"} {
  set chains [split_chains [dict get $flops clk_core] 4]
  for {set chain 0} {$chain < 4} {incr chain} {
    set last [link_chain [port_net "scan_in\[$chain\]"] [lindex $chains $chain]]
    drive_port "scan_out\[$chain\]" $last
    chain_report $record $chain "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $chains $chain]
  }
} else {
  # Chain 4K + C passes through chain C of partition K
  foreach inst [$block getInsts] {
    if {![regexp {u_rx(\d+)$} [$inst getName] -> partition]} {
      continue
    }
    for {set chain 0} {$chain < 4} {incr chain} {
      set index [expr {4 * $partition + $chain}]
      take_input [$inst findITerm "scan_in\[$chain\]"] [port_net "scan_in\[$index\]"]
      drive_port "scan_out\[$index\]" [output_net [$inst findITerm "scan_out\[$chain\]"]]
      puts $record [format "chain %2d  %-14s -> %-15s through %s" $index "scan_in\[$index\]" "scan_out\[$index\]" [$inst getName]]
    }
  }

  # Chains 32 to 38 hold the top's clk_core flip-flops, chain 39 its clk_ring ones
  set groups [list clk_core 32 7 clk_ring 39 1]
  foreach {clock first count} $groups {
    set chains [split_chains [dict get $flops $clock] $count]
    for {set chain 0} {$chain < $count} {incr chain} {
      set index [expr {$first + $chain}]
      set last [link_chain [port_net "scan_in\[$index\]"] [lindex $chains $chain]]
      drive_port "scan_out\[$index\]" $last
      chain_report $record $index "scan_in\[$index\]" "scan_out\[$index\]" [lindex $chains $chain]
    }
  }
}

close $record
puts [exec cat $report_dir/scan_chains.txt]

save_stage 3_3_place_gp
