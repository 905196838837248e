# ---------------------------------------------------------------------------
# three_flops.sdc
# Shift-mode constraints of the three-flop case
# ---------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [all_clocks]

set_input_delay  0.0 -clock clk [get_ports {scan_in enable data}]
set_output_delay 0.0 -clock clk [get_ports scan_out]

set_case_analysis 1 [get_ports scan_en]
