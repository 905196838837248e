# ---------------------------------------------------------------------------
# floorplan_top.tcl
# Top outline, partition rows and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $partition_lef] {
  read_lef $lef
}
read_slow_views
read_verilog $build_dir/results/1_synth.v
link_design ddm_top
set_dont_use $dont_use(place)
read_sdc $project_dir/flow/sdc/ddm_top_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline from the partition's size
# ---------------------------------------------------------------------------

set partition        [[ord::get_db] findMaster ddm_rx]
set partition_width  [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]

set channel 10.0
set edge    5.0
set spine   30.0
set strip   5.0
set margin  1.08

set die_width  [expr {4 * $partition_width + 3 * $channel + 2 * $edge}]
set die_height [expr {2 * $partition_height + $spine + 2 * $strip}]

# The core is snapped to whole sites and rows inside the margin
set site_width 0.054
set row_height 0.270
set core_width  [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $site
source $tracks_tcl
puts [format "Partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

# Partition K sits in column K mod 4, the north row holding 0 to 3. The
# north row is mirrored about x, so that every pin edge faces the spine.
# place_macro raises x to the M5 pitch, so each column is snapped here, down
# where a channel would grow past its width
set pitch     0.048
set south_row $strip
set north_row [expr {$strip + $partition_height + $spine}]
set columns   [list [expr {ceil($edge / $pitch) * $pitch}]]
for {set column 1} {$column < 4} {incr column} {
  set previous [lindex $columns end]
  lappend columns [expr {floor(($previous + $partition_width + $channel) / $pitch) * $pitch}]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddm_rx"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  error "floorplan: expected 8 partitions, found [llength $partitions]"
}

foreach inst $partitions {
  if {![regexp {u_rx(\d+)$} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] has no index"
  }
  set x [lindex $columns [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation MX
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation R0
  }
}

# Rows stop half a micron from the partitions, as in the partition itself
set halo [expr {round(0.5 * $dbu)}]
foreach inst $partitions {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc bus_bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]

# Cube samples of receivers K and K + 4 above column K mod 4
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_rx$column] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set bits [concat [bus_bits cube_data [expr {32 * $column}] [expr {32 * $column + 31}]] \
                   [bus_bits cube_data [expr {32 * ($column + 4)}] [expr {32 * ($column + 4) + 31}]]]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $x0 $x1] -pin_names $bits
}

# Core clock, reset and the cube stream's control at the north centre
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$centre_x - 20}] [expr {$centre_x + 20}]] \
  -pin_names [port_names {rst_core_n cube_valid cube_ready cube_range*}]

# Record stream on the south edge near the centre
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$centre_x - 80}] [expr {$centre_x + 80}]] \
  -pin_names [port_names {rec_*}]

# Register ring with its clock and reset on the west edge, at the spine
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$centre_y - 15}] [expr {$centre_y + 15}]] \
  -pin_names [port_names {clk_ring rst_ring_n ring_*}]

# Scan on the east edge, at the spine
set_io_pin_constraint -region [format "right:%.3f-%.3f" [expr {$centre_y - 15}] [expr {$centre_y + 15}]] \
  -pin_names [port_names {scan_*}]

lassign $pin_layers(ddm_top) horizontal_layer vertical_layer
place_pin -pin_name clk_core -layer $vertical_layer -force_to_die_boundary \
  -location [list $centre_x $die_height] -pin_size {0.048 0.5}

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 0.096

save_stage 2_1_floorplan
