# ---------------------------------------------------------------------------
# mirror.tcl
# Cell mirroring after the clock tree, in a session of its own
# ---------------------------------------------------------------------------

# optimize_mirroring gave different results in the tree session on identical
# inputs (one cell of the top's 15,656 mirrored or not, runs/09_margins_wires.rst),
# but the same result in every session that reads the stored database. So
# the tree stage ends before mirroring and this stage mirrors from its
# stored database.

source [file join [file dirname [info script]] common.tcl]

load_built_stage $build_dir/4_1_cts.odb
set_routing_layers \
  -signal [join $signal_layers($level) -] \
  -clock  [join $clock_layers($level) -]

optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
read_built_sdc {estimate_parasitics -placement}
report_stage_timing 4_cts
save_stage 4_cts
