# ---------------------------------------------------------------------------
# gcell_parasitics.tcl
# Global-route parasitics with the gcell capacitance of specification 8.3
# ---------------------------------------------------------------------------

# The per-layer estimate of estimate_parasitics is written as SPEF; the
# stage's own global routes, gcell grid and supply metal are dumped from
# the database as it stands; scripts/gcell_spef.py sets each routed net's
# capacitance to the gcell estimate; and the SPEF is read back. Nets that a
# later repair changes get the per-layer estimate again until the next call.
proc estimate_global_parasitics {work} {
  global project_dir level
  file mkdir $work
  file delete -force {*}[glob -nocomplain $work/*]
  estimate_parasitics -global_routing -spef_file $work/layer.spef
  write_db $work/routes.odb
  exec openroad -python -exit -no_splash $project_dir/scripts/wire_dump.py \
    $work/routes.odb $work/routes.dump >& $work/dump.log

  # With several corners, estimate_parasitics writes one file a corner,
  # layer_CORNER.spef
  set files [lsort [glob -nocomplain $work/layer*.spef]]
  if {[llength $files] == 0} {
    error "estimate_global_parasitics: estimate_parasitics wrote no SPEF"
  }
  foreach file $files {
    set name [file rootname [file tail $file]]
    exec python3 $project_dir/scripts/gcell_spef.py --level $level --dump $work/routes.dump \
      --spef $file --out $work/gcell_$name.spef >& $work/spef_$name.log
    if {$name eq "layer"} {
      read_spef $work/gcell_$name.spef
    } else {
      read_spef -corner [string range $name 6 end] $work/gcell_$name.spef
    }
    puts "$name: [string trim [exec tail -n 1 $work/spef_$name.log]]"
  }
}
