# ---------------------------------------------------------------------------
# pdn_top.tcl
# Top power grid, M8 and M9 over everything
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_3_floorplan_tapcell.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# A partition's clock pin on M5 needs a free track in front of it, so the
# spine's M5 straps take the offset that leaves the most room beside every
# partition clock pin
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set strap_pitch 5.40
set strap_pair  0.312
set pin_phases {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddm_rx"} {
    set box [[$inst findITerm clk_core] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2 - $core_x) / double($dbu)}]
    lappend pin_phases [expr {fmod($x, $strap_pitch)}]
  }
}
set m5_offset 0.0
set best_room -1.0
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.048}]} {
  set room $strap_pitch
  foreach phase $pin_phases {
    foreach shift [list 0.0 $strap_pitch [expr {-$strap_pitch}]] {
      set pin [expr {$phase + $shift}]
      set gap [expr {max($offset - $pin, $pin - $offset - $strap_pair)}]
      set room [expr {min($room, $gap)}]
    }
  }
  if {$room > $best_room} {
    set best_room $room
    set m5_offset $offset
  }
}
puts [format "M5 strap offset %.3f um, %.3f um from the nearest partition clock pin" $m5_offset $best_room]

# Cell rails and the M5 and M6 straps serve the spine, channels and strips.
# M7 straps 10 um apart cross the whole die, so that every partition's M6
# grid is fed at least every 20 um on each net. M8 and M9 carry power
# alone, at the widest strap that the rules allow.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset $m5_offset
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.00 -offset 2.000
add_pdn_stripe  -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 1.000
add_pdn_stripe  -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.00  -offset 1.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays above M6 break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# The top's M7 straps land on each partition's M6 supply pins, and the
# core grid runs to 0.5 um from the partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ddm_rx \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_floorplan_pdn
save_stage 2_floorplan
