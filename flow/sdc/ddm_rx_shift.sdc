# ---------------------------------------------------------------------------
# ddm_rx_shift.sdc
# Receive partition constraints, scan shift mode (ps, fF)
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] port_reference.tcl]

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift: flip-flops take SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ---------------------------------------------------------------------------
# Port electrical
# ---------------------------------------------------------------------------

# Timing views are written without the driver, which write_timing_model
# would otherwise fold into every arc of the partition
if {![info exists ::timing_model_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# clk_core ports, half the period on each side
# ---------------------------------------------------------------------------

set outside [port_reference clk_core]
set budget  [expr {0.5 * $period}]

# Reset
set_input_delay  {*}$outside -max $budget                       [get_ports rst_n]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports rst_n]

# Samples
set_input_delay  {*}$outside -max $budget                       [get_ports smp_*]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports smp_*]

# Sequencing
set_input_delay  {*}$outside -max $budget                       [get_ports go_*]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports go_*]
set_output_delay {*}$outside -max $budget                       [get_ports eng_idle]
set_output_delay {*}$outside -min [min_output_delay clk_core 0] [get_ports eng_idle]

# Energy
set_output_delay {*}$outside -max $budget                       [get_ports nrg_*]
set_output_delay {*}$outside -min [min_output_delay clk_core 0] [get_ports nrg_*]

# Decision
set_input_delay  {*}$outside -max $budget                       [get_ports sel_*]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports sel_*]

# Readout
set_input_delay  {*}$outside -max $budget                       [get_ports {chn_req chn_bank}]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports {chn_req chn_bank}]
set_output_delay {*}$outside -max $budget                       [get_ports {chn_valid chn_data*}]
set_output_delay {*}$outside -min [min_output_delay clk_core 0] [get_ports {chn_valid chn_data*}]

# Register bus
set_input_delay  {*}$outside -max $budget                       [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$outside -max $budget                       [get_ports {reg_ack reg_err reg_rdata*}]
set_output_delay {*}$outside -min [min_output_delay clk_core 0] [get_ports {reg_ack reg_err reg_rdata*}]

# Scan
set_input_delay  {*}$outside -max $budget                       [get_ports scan_in*]
set_input_delay  {*}$outside -min [min_input_delay clk_core 0]  [get_ports scan_in*]
set_output_delay {*}$outside -max $budget                       [get_ports scan_out*]
set_output_delay {*}$outside -min [min_output_delay clk_core 0] [get_ports scan_out*]
