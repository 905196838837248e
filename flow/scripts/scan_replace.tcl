# ---------------------------------------------------------------------------
# scan_replace.tcl
# Every flip-flop swapped for its scan twin
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# OpenROAD's scan_replace fails on ASAP7, so each DFFHQN is rebuilt as an
# SDFH of the same drive and flavour. Both give QN = !D with scan_en low.
# SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    lappend left "[$inst getName] ($master_name)"
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]

  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable

  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

if {[llength $left]} {
  error "scan: flip-flops without a scan twin: [join $left {, }]"
}
puts "Scan flip-flops swapped in: $swapped"

save_stage 2_2_floorplan_scan
