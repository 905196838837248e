# ---------------------------------------------------------------------------
# canonicalize.tcl
# Partition instances freed of inner parameters
# ---------------------------------------------------------------------------

# The partition's own localparams and genvars reach its black-box instances
# as parameters, which no netlist reader accepts, so they are removed
set cells [tee -q -s result.string dump t:ddm_rx]
set names {}
foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $cells] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:ddm_rx
}
