# ---------------------------------------------------------------------------
# floorplan_rx.tcl
# Receive partition outline, memories and pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_slow_views
read_verilog $build_dir/results/1_synth.v
link_design ddm_rx
set_dont_use $dont_use(place)
read_sdc $project_dir/flow/sdc/ddm_rx_func.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Core size from the synthesized area
# ---------------------------------------------------------------------------

# Every DFFHQN becomes an SDFH of the same drive before placement, so the
# core is sized with the scan flip-flops' area
set utilization 0.54
set cell_area   0.0
set macro_area  0.0
set flops       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "Cells %.1f um2 (%d flip-flops as scan), macros %.1f um2, core %.1f um2" \
  $cell_area $flops $macro_area $core_area]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set site_width  0.054
set row_height  0.270
set margin      1.08
set core_width  [expr {ceil(sqrt($core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site      $site
source $tracks_tcl

set core        [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# ---------------------------------------------------------------------------
# Memories
# ---------------------------------------------------------------------------

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set staging [macros_of fakeram7_128x64]
set factors [macros_of fakeram7_64x28]
set results [macros_of fakeram_256x64]
if {[llength $staging] != 2 || [llength $factors] != 4 || [llength $results] != 2} {
  error "floorplan: expected 2 staging, 4 factor and 2 result memories"
}

# Halos are written in the macro's own frame, where the pins are on the
# left edge: a narrow halo there keeps rows for hold buffers in front of the
# pins, and the rows above and below stay clear for the pins at the corners.
set halo_side  0.5
set halo_stack 1.5
set channel    4.0

# place_macro puts the pins on the M4 tracks, raising a macro by up to one
# pitch, so each one is placed at or below the previous one's lower edge
# on that pitch
proc place_below {inst x top orientation} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set pitch  0.048
  set y      [expr {floor(($top - $height) / $pitch) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {[[$inst getBBox] yMax] > round($top * $dbu)} {
    error "floorplan: [$inst getName] was moved above [format %.3f $top] um"
  }
  return [expr {[[$inst getBBox] yMin] / double($dbu)}]
}

# West column, staging first because the sample pins are at the west end.
# Mirrored about y, so that the pins face east.
set top $core_top
foreach inst [concat $staging $factors] {
  set top [expr {[place_below $inst $core_left $top MY] - 2 * $halo_stack}]
}
if {$top < $core_bottom} {
  error "floorplan: the west memory column does not fit in the core height"
}

# East side, pins facing west
set top $core_top
foreach inst $results {
  set x [expr {$core_right - [[$inst getMaster] getWidth] / double($dbu)}]
  set top [expr {[place_below $inst $x $top R0] - 2 * $halo_stack}]
}

# Halos, and a channel in front of every pin edge kept free of logic during
# placement. The channel keeps its rows, and the clock tree stage opens the
# blockage to the hold buffers.
set halo [expr {round($halo_side * $dbu)}]
set stack [expr {round($halo_stack * $dbu)}]
foreach inst [concat $staging $factors $results] {
  odb::dbBox_create $inst $halo $stack $halo $stack
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + round($channel * $dbu)}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - round($channel * $dbu)}]
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

# ---------------------------------------------------------------------------
# Pins, all on the north edge, which faces the spine
# ---------------------------------------------------------------------------

# Pins stand over the logic between the two memory sides
set west_memory [expr {[[[lindex $staging 0] getBBox] xMax] / double($dbu)}]
set east_memory [expr {[[[lindex $results 0] getBBox] xMin] / double($dbu)}]
set west_end    [expr {$west_memory + $halo_side + $channel}]
set east_end    [expr {$east_memory - $halo_side - $channel}]
set span        [expr {$east_end - $west_end}]

proc pin_region {from to} {
  global west_end span
  set x0 [expr {$west_end + $from * $span}]
  set x1 [expr {$west_end + $to * $span}]
  return [format "top:%.3f-%.3f" $x0 $x1]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Samples and sequencing at the west end, next to the staging memories
set_io_pin_constraint -region [pin_region 0.00 0.20] -pin_names [port_names {smp_*}]
set_io_pin_constraint -region [pin_region 0.20 0.27] -pin_names [port_names {go_* eng_idle}]

# Reset, register bus and scan around the clock at the centre
set_io_pin_constraint -region [pin_region 0.27 0.48] -pin_names [port_names {rst_n reg_req reg_we reg_addr* reg_wdata*}]
set_io_pin_constraint -region [pin_region 0.52 0.70] -pin_names [port_names {reg_ack reg_err reg_rdata* scan_*}]

# Decision, energy and readout at the east end, next to the result memories
set_io_pin_constraint -region [pin_region 0.70 0.76] -pin_names [port_names {sel_*}]
set_io_pin_constraint -region [pin_region 0.76 1.00] -pin_names [port_names {nrg_* chn_*}]

# The clock pin at the exact centre, where the top's tree ends. It has the
# size of the other pins: the partition's view blocks every layer up to M6
# behind its edge, and a pin reaching 0.5 um into that block had no access
# point at the top.
lassign $pin_layers(ddm_rx) horizontal_layer vertical_layer
place_pin -pin_name clk_core -layer $vertical_layer -force_to_die_boundary \
  -location [list [expr {$die_width / 2}] $die_height] -pin_size {0.024 0.084}

place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer -min_distance 0.096

save_stage 2_1_floorplan
