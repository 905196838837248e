# ---------------------------------------------------------------------------
# write_netlist.tcl
# Gate-level netlist of one stage database
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/$::env(STAGE).odb
write_verilog $build_dir/$::env(STAGE).v
