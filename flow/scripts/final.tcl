# ---------------------------------------------------------------------------
# final.tcl
# Fill and the sign-off database, netlist and DEF
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_built_stage $build_dir/5_3_eco.odb

# Setup recovery by threshold-voltage swaps on the ECO stage's extraction
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_after.spef
}
read_built_sdc {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/5_3_eco_after.spef
  }
}
source [file join [file dirname [info script]] vt_swap.tcl]

# Plain fillers only: decap cells placed after routing can break spacing to
# the signal wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db      $build_dir/final.odb
write_verilog $build_dir/final.v
write_def     $build_dir/final.def
