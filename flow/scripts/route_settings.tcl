# ---------------------------------------------------------------------------
# route_settings.tcl
# Routing layers and global-route capacity
# ---------------------------------------------------------------------------

set_routing_layers \
  -signal [join $signal_layers($level) -] \
  -clock  [join $clock_layers($level) -]

# M2 carries the cell pins' access and the rails' vias, so it keeps more
# room free than the layers above
set top_signal [lindex $signal_layers($level) end]
set_global_routing_layer_adjustment M2              0.40
set_global_routing_layer_adjustment M3-$top_signal  0.25
