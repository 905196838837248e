# ---------------------------------------------------------------------------
# pdn_rx.tcl
# Receive partition power grid up to M6
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $build_dir/2_3_floorplan_tapcell.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Cell grid
# ---------------------------------------------------------------------------

# The M6 straps are the partition's supply pins, where the top's M7 straps
# land
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.70 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

# The memories' supply rails run on M4 across the whole macro. Each via
# cut above M4 has about 12 ohm, so the memories' current needs M5 straps
# at twice the cell grid's density to stay within the partition's 1% drop.
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {0.5 1.5 0.5 1.5}
add_pdn_stripe  -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_4_floorplan_pdn
save_stage 2_floorplan
