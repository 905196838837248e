# ---------------------------------------------------------------------------
# abstract.tcl
# Partition LEF and Liberty views for the top
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
file mkdir $partition_dir

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The SDC leaves out its port drivers for this, because write_timing_model
# would fold the driver's delay into every arc of the view
set ::timing_model_views 1
set ::clock_tree_built   1
read_sdc $project_dir/flow/sdc/ddm_rx_func.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

write_timing_model -library_name ddm_rx_$corner -cell_name ddm_rx $partition_dir/ddm_rx_$corner.lib

# Every layer up to M6 is blocked over the whole partition, which leaves
# M7 to the top
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $partition_dir/ddm_rx.lef
}
