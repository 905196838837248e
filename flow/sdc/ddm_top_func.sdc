# ---------------------------------------------------------------------------
# ddm_top_func.sdc
# Demodulator top constraints, functional mode (ps, fF)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

set core_period 909
set ring_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional capture: flip-flops take D and clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

# Timing views are written without the driver, which write_timing_model
# would otherwise fold into every arc
if {![info exists ::timing_model_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# clk_core ports
# ---------------------------------------------------------------------------

set core [port_reference clk_core]

# Cube stream, 590 ps outside
set_input_delay  {*}$core -max 590                           [get_ports {cube_valid cube_data* cube_range*}]
set_input_delay  {*}$core -min [min_input_delay clk_core 0]  [get_ports {cube_valid cube_data* cube_range*}]
set_output_delay {*}$core -max 590                           [get_ports cube_ready]
set_output_delay {*}$core -min [min_output_delay clk_core 0] [get_ports cube_ready]

# Record stream, 410 ps outside
set_input_delay  {*}$core -max 410                           [get_ports rec_ready]
set_input_delay  {*}$core -min [min_input_delay clk_core 0]  [get_ports rec_ready]
set_output_delay {*}$core -max 410                           [get_ports {rec_valid rec_data* rec_hyp* rec_energy* rec_range* rec_first rec_last}]
set_output_delay {*}$core -min [min_output_delay clk_core 0] [get_ports {rec_valid rec_data* rec_hyp* rec_energy* rec_range* rec_first rec_last}]

# ---------------------------------------------------------------------------
# clk_ring ports
# ---------------------------------------------------------------------------

set ring [port_reference clk_ring]

# Register ring, 4 ns outside
set_input_delay  {*}$ring -max 4000                          [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min [min_input_delay clk_ring 0]  [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000                          [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min [min_output_delay clk_ring 0] [get_ports {ring_out_valid ring_out_data*}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

# Each reset enters two-stage synchronizers in both domains, which sample
# it at any time. Only the wire to them is bounded, to one core period,
# and a hold check has no meaning. The zero input delay in its own domain
# only makes each port a start point, so that no synchronizer input is left
# unconstrained.
set_input_delay  {*}$core 0 [get_ports rst_core_n]
set_input_delay  {*}$ring 0 [get_ports rst_ring_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ---------------------------------------------------------------------------
# Clock crossings
# ---------------------------------------------------------------------------

# clk_core and clk_ring are asynchronous. The ring node crosses by a
# synchronized handshake, so each crossing wire is bounded to one core
# period with no hold check, while the data waits in its register.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Scan data is not captured while scan_en is low and the chains are timed
# in shift mode. The core chains' ports keep 100 ps outside here, because
# a chain from a west partition crosses the whole die to its east pin.
# Chains 0 to 38 hold clk_core flip-flops and chain 39 the clk_ring ones.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 100                           $core_scan_in
set_input_delay  {*}$core -min [min_input_delay clk_core 0]  $core_scan_in
set_output_delay {*}$core -max 100                           $core_scan_out
set_output_delay {*}$core -min [min_output_delay clk_core 0] $core_scan_out
set_input_delay  {*}$ring -max [expr {0.5 * $ring_period}]   [get_ports {scan_in[39]}]
set_input_delay  {*}$ring -min [min_input_delay clk_ring 0]  [get_ports {scan_in[39]}]
set_output_delay {*}$ring -max [expr {0.5 * $ring_period}]   [get_ports {scan_out[39]}]
set_output_delay {*}$ring -min [min_output_delay clk_ring 0] [get_ports {scan_out[39]}]
