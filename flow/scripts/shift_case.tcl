# ---------------------------------------------------------------------------
# shift_case.tcl
# Shift-mode case analysis on the scan flip-flops
# ---------------------------------------------------------------------------

# OpenSTA passes no rising edge through an ASAP7 clock gate whose test enable
# is held at 1, so the port's constant goes on the scan flip-flops' SE pins
# only, as in the flow's sessions, and the clock gates stay transparent
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] \
                       -filter "lib_pin_name == SE"]
