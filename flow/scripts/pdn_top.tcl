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

# Cell rails and the M5 and M6 straps serve the spine, channels and strips.
# M7 straps 10 um apart cross the whole die, so that every partition's M6
# grid is fed at least every 20 um on each net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.320 -pitch 10.00 -offset 2.000
add_pdn_stripe  -grid core -layer M8 -width 1.600 -spacing 0.800 -pitch 20.00 -offset 4.000
add_pdn_stripe  -grid core -layer M9 -width 1.600 -spacing 0.800 -pitch 20.00 -offset 4.000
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

# The top's M7 straps land on each partition's M6 supply pins. The spine's
# M5 straps stop 2 um short of the pin edges: ending 0.5 um away, one
# stood in line with a partition's clock pin and left it no access point.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ddm_rx \
  -halo {0.5 2.0 0.5 2.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_floorplan_pdn
save_stage 2_floorplan
