# ---------------------------------------------------------------------------
# clock_top.tcl
# Top clock trunk, spine H-tree, taps and leaf groups
# ---------------------------------------------------------------------------

# Sourced by cts.tcl at the top, with the placed database loaded

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk_core]
set clock_net  [$clock_port getNet]

set trunk_cell BUFx16f_ASAP7_75t_L
set group_cell BUFx12_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# The partition views limit the transition at their clock pins to that of
# their own closing driver, about 37 ps at the slow corner
set partition_cell BUFx24_ASAP7_75t_L

# One clock buffer at a point, fed from a net, driving a new net of its name
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean, earliest and latest clock arrival over a list of pins
proc arrival_spread {pins} {
  set sum   0.0
  set early ""
  set late  ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    if {$early eq "" || $arrival < $early} {
      set early $arrival
    }
    if {$late eq "" || $arrival > $late} {
      set late $arrival
    }
  }
  return [list [expr {$sum / [llength $pins]}] $early $late]
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------

# Sign-off judges the clock arrival at the registers on port paths against
# their own mean (port skew). Here they are the registers on a path from or
# to a data port through any combinational cells: from each data input
# forward through the fan-out cones to a D or SI pin, and from each output
# back through the fan-in cones to a Q or QN pin. scan_en is left out, as
# func holds it at 0 by case analysis. Until the release build this search
# followed buffers and inverters only and stopped at D pins: it found 512
# registers of the core clock where sign-off counts 519, and the first
# register of a scan chain (SI from scan_in, which func also times), left in
# the south channel's group, stood 48.6 ps from the port registers' mean at
# the slow corner in that build's sign-off (runs/10). Handshake registers
# behind a gate (such as the record port's skid_valid) were missed too.
proc combinational {inst} {
  set master [$inst getMaster]
  expr {[$master getType] eq "CORE" && [$inst findITerm CLK] eq "NULL"}
}

proc port_registers {block skip_ports} {
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $skip_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list $net]
    set seen  [dict create]
    while {[llength $queue] > 0} {
      set net   [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] == $input} {
          continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[combinational $inst]} {
          # Forward to every output of the cell, or back to every input
          foreach next [$inst getITerms] {
            if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} {
              continue
            }
            if {[$next isOutputSignal] == $input} {
              lappend queue [$next getNet]
            }
          }
        } elseif {[$inst findITerm CLK] ne "NULL" && ![string match "ICG*" [[$inst getMaster] getName]]
                  && (($input && $pin in {D SI}) || (!$input && $pin in {Q QN}))} {
          dict set found [$inst getName] 1
        }
      }
    }
  }
  return $found
}

set port_insts [port_registers $block {clk_core clk_ring scan_en}]
puts "Port registers: [dict size $port_insts]"

# ---------------------------------------------------------------------------
# Sinks off the root
# ---------------------------------------------------------------------------

set partition_pins {}
set register_pins  {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}
puts "Partition clock pins [llength $partition_pins], register and gate clock pins [llength $register_pins]"

# ---------------------------------------------------------------------------
# Tap points from the partition clock pins
# ---------------------------------------------------------------------------

# The pins stand in pairs above and below the spine, one pair a column
set pins_by_column [dict create]
set y_sum 0
foreach iterm $partition_pins {
  lassign [centre [$iterm getBBox]] x y
  dict lappend pins_by_column $x $iterm
  incr y_sum $y
}
set tap_x [lsort -integer [dict keys $pins_by_column]]
if {[llength $tap_x] != 4} {
  error "clock_top: expected four columns of partition clock pins, found [llength $tap_x]"
}
set spine_y  [expr {$y_sum / double([llength $partition_pins])}]
set west_x   [expr {([lindex $tap_x 0] + [lindex $tap_x 1]) / 2.0}]
set east_x   [expr {([lindex $tap_x 2] + [lindex $tap_x 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]

lassign [centre [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] port_x port_y
puts [format "Spine centre (%.3f, %.3f), quarter points %.3f and %.3f um" \
  [expr {$centre_x / $dbu}] [expr {$spine_y / $dbu}] [expr {$west_x / $dbu}] [expr {$east_x / $dbu}]]

# ---------------------------------------------------------------------------
# Trunk and H-tree
# ---------------------------------------------------------------------------

# Root at the pin, a repeater halfway down the centre channel, then the
# spine centre. Each half of the first split has a repeater halfway, so that
# every stage drives about 60 um.
set root_y   [expr {$port_y - 2 * $dbu}]
set root_net [clock_buffer clk_trunk_root $cts_root_buffer $port_x $root_y $clock_net]
set mid_net  [clock_buffer clk_trunk_mid $trunk_cell $port_x [expr {($root_y + $spine_y) / 2}] $root_net]
set centre_net [clock_buffer clk_spine_centre $trunk_cell $centre_x $spine_y $mid_net]

set west_mid_net [clock_buffer clk_spine_west_mid $trunk_cell [expr {($centre_x + $west_x) / 2}] $spine_y $centre_net]
set east_mid_net [clock_buffer clk_spine_east_mid $trunk_cell [expr {($centre_x + $east_x) / 2}] $spine_y $centre_net]
set west_net     [clock_buffer clk_spine_west $trunk_cell $west_x $spine_y $west_mid_net]
set east_net     [clock_buffer clk_spine_east $trunk_cell $east_x $spine_y $east_mid_net]

set tap_nets {}
foreach column {0 1 2 3} {
  set feed [expr {$column < 2 ? $west_net : $east_net}]
  lappend tap_nets [clock_buffer clk_tap_$column $trunk_cell [lindex $tap_x $column] $spine_y $feed]
}

# ---------------------------------------------------------------------------
# Groups below the taps
# ---------------------------------------------------------------------------

# Each column's partition pair is one group. Registers in the spine join
# the tap of their spine segment. Registers above and below it stand in the
# channels and edges, and each channel side is a group of its own, fed from
# the nearest tap, so that every leaf tree covers a compact region. The
# clock gate heads a group of its own, fed from the spine centre, because
# the tree below it is the deepest and would otherwise set the target.
set group_column [dict create]
set group_pins   [dict create]
foreach column {0 1 2 3} {
  dict set group_column clk_partitions_$column $column
  dict set group_pins   clk_partitions_$column [dict get $pins_by_column [lindex $tap_x $column]]
}

set pin_y {}
foreach iterm $partition_pins {
  lappend pin_y [lindex [centre [$iterm getBBox]] 1]
}
set spine_low  [tcl::mathfunc::min {*}$pin_y]
set spine_high [tcl::mathfunc::max {*}$pin_y]
set boundaries [list $west_x $centre_x $east_x]
set channels   [list [[$block getDieArea] xMin] $west_x $centre_x $east_x [[$block getDieArea] xMax]]
set channel_column {0 0 1 2 3}

set core_port_pins {}
foreach iterm $register_pins {
  lassign [centre [$iterm getBBox]] x y
  if {$y > $spine_high || $y < $spine_low} {
    set channel 0
    for {set index 1} {$index < [llength $channels]} {incr index} {
      if {abs($x - [lindex $channels $index]) < abs($x - [lindex $channels $channel])} {
        set channel $index
      }
    }
    set name   clk_[expr {$y > $spine_high ? "north" : "south"}]_$channel
    set column [lindex $channel_column $channel]
  } else {
    set column 0
    foreach boundary $boundaries {
      if {$x >= $boundary} {
        incr column
      }
    }
    set name clk_spine_$column
  }
  if {[string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
    set name clk_gate_$column
  }
  # Port registers form groups of their own in each region. Left in the
  # channel groups (release 1.0 and its rebuilds), the record port's output
  # registers along the south edge shared a T-shaped group with the channel
  # column above them, whose tree clocked the edge's west end 50 ps after
  # its east end, and the port skew reached 58 ps at the fast corner.
  if {[dict exists $port_insts [[$iterm getInst] getName]]} {
    set name clk_port_[string range $name 4 end]
    lappend core_port_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set     group_column $name $column
  dict lappend group_pins   $name $iterm
}

# Each group's driver stands at the centre of its clock pins
set groups [lsort [dict keys $group_pins]]
foreach name $groups {
  set column [dict get $group_column $name]
  set pins   [dict get $group_pins $name]
  set x_sum 0
  set y_sum 0
  foreach iterm $pins {
    lassign [centre [$iterm getBBox]] x y
    incr x_sum $x
    incr y_sum $y
  }
  set x [expr {$x_sum / [llength $pins]}]
  set y [expr {$y_sum / [llength $pins]}]
  set cell [expr {[string match "clk_partitions_*" $name] ? $partition_cell : $group_cell}]
  set feed [lindex $tap_nets $column]
  if {[string match "clk_gate_*" $name]} {
    set feed $centre_net
  }
  set net [clock_buffer $name $cell $x $y $feed]
  foreach iterm $pins {
    $iterm connect $net
  }
  puts [format "%-18s %5d clock pins on tap %d, driver at (%.1f, %.1f)" \
    $name [llength $pins] $column [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

# Every new buffer is legalized before the leaf trees are built
detailed_placement

# ---------------------------------------------------------------------------
# Leaf trees
# ---------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk keeps its own buffers. A net
# behind a clock gate gets one only when it is listed.
set tree_nets [list [[[$block findBTerm clk_ring] getNet] getName]]
foreach name $groups {
  if {[string match "clk_partitions_*" $name]} {
    continue
  }
  lappend tree_nets ${name}_clk
  if {[string match "clk_gate_*" $name]} {
    foreach iterm [[$block findNet ${name}_clk] getITerms] {
      set gate [$iterm getInst]
      if {[string match "ICG*" [[$gate getMaster] getName]]} {
        lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
      }
    }
  }
}
# Small leaf clusters keep the clock pins of the long channel groups within
# the 60 ps slew that sign-off allows at the typical corner
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 25
repair_clock_nets
detailed_placement

# ---------------------------------------------------------------------------
# Split leaves
# ---------------------------------------------------------------------------

# The builder hangs the cube pin registers of a strip on nets up to 100 um
# long, from drivers that legalization put in a channel, whose far pins
# reach 100 to 150 ps of slew at the typical corner in the placement
# estimate (limit 60). A net whose register clock pins exceed the stage's
# limit at the slow corner is split along its longer side: the half away
# from the driver moves to a copy of the driver, placed at that half's
# centre and fed from the driver's own input, and the driver moves to the
# centre of the half that it keeps. A lone sink takes its driver beside it.
# The registers keep the same number of stages, and the long wire moves to
# the driver's input.
set split_limit 55.0
set splits 0
set_propagated_clock [all_clocks]
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set slow_nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $split_limit} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne "" && [$iterm getNet] ne "NULL"} {
        dict set slow_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set split_round 0
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      puts "Split leaves: $name left as it is (driver not a buffer)"
      continue
    }
    # A lone sink takes its driver beside it
    if {[llength $sinks] == 1} {
      $driver setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
      incr split_round
      continue
    }
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half   [expr {[llength $points] / 2}]
    set low    [lrange $points 0 [expr {$half - 1}]]
    set high   [lrange $points $half end]
    set centre [expr {[lindex [$driver getLocation] [expr {$axis - 1}]]}]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap point $low  {lindex $point $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap point $high {lindex $point $axis}]] / double([llength $high])}]
    if {abs($low_mean - $centre) > abs($high_mean - $centre)} {
      set moved $low
      set kept  $high
    } else {
      set moved $high
      set kept  $low
    }
    # The driver moves to the centre of the half that it keeps
    set sum_x 0
    set sum_y 0
    foreach point $kept {
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $driver setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
    incr splits
    while {[$block findInst clkbuf_split_$splits] ne "NULL" || [$block findNet clknet_split_$splits] ne "NULL"} {
      incr splits
    }
    set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$splits]
    set copy_net [odb::dbNet_create $block clknet_split_$splits]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach point $moved {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x [lindex $point 1]
      incr sum_y [lindex $point 2]
    }
    $copy setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
    $copy setPlacementStatus PLACED
    incr split_round
  }
  puts "Split leaves, round $round: [dict size $slow_nets] nets over $split_limit ps, $split_round split"
  if {$split_round == 0} {
    break
  }
}
detailed_placement

# ---------------------------------------------------------------------------
# Delay lines to the target latency
# ---------------------------------------------------------------------------

# Register clock pins below a net, through buffers and clock gates
proc clock_sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[string match "BUF*" $master] || [string match "*INV*" $master]} {
      set next [[$inst findITerm Y] getNet]
    } else {
      lappend pins [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      continue
    }
    if {$next ne "NULL"} {
      lappend pins {*}[clock_sink_pins $next]
    }
  }
  return $pins
}

set file [open $build_dir/../ddm_rx/reports/clock_latency.txt]
set partition_latency [string trim [read $file]]
close $file

# A group's arrival is its registers' mean, or for a partition pair the
# pins' mean plus the partition's own latency
proc group_arrival {name} {
  global partition_latency
  set pins [clock_sink_pins [[ord::get_db_block] findNet ${name}_clk]]
  lassign [arrival_spread $pins] mean early late
  if {[string match "clk_partitions_*" $name]} {
    set offset $partition_latency
  } else {
    set offset 0.0
  }
  list [expr {$mean + $offset}] [llength $pins] [expr {$early + $offset}] [expr {$late + $offset}]
}

# The target is the latest group's arrival before any stage is added. A
# stage is only ever added, so the first pass assumes a slower stage than
# any measured, and each later pass uses the delay measured on the stages
# already added.
set_propagated_clock [all_clocks]
set stage_delay 32.0
set line_stages [dict create]
foreach name $groups {
  dict set line_stages $name 0
}
set added  [dict create]
set target ""
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach name $groups {
    dict set arrivals $name [group_arrival $name]
  }

  set gained 0.0
  set stages_added 0
  dict for {name record} $added {
    lassign $record before stages
    set gained [expr {$gained + [lindex [dict get $arrivals $name] 0] - $before}]
    incr stages_added $stages
  }
  if {$stages_added > 0} {
    set stage_delay [expr {$gained / $stages_added}]
  }

  if {$target eq ""} {
    set target 0.0
    dict for {name record} $arrivals {
      set target [expr {max($target, [lindex $record 0])}]
    }
  }
  puts [format "Pass %d: target %.1f ps, stage delay %.1f ps, partition latency %.1f ps" \
    $pass $target $stage_delay $partition_latency]

  set added [dict create]
  foreach name $groups {
    lassign [dict get $arrivals $name] arrival sinks early late
    set short  [expr {$target - $arrival}]
    set stages [expr {$pass == 1 ? int($short / $stage_delay) : int(round($short / $stage_delay))}]
    puts [format "  %-18s %5d sinks  mean %6.1f  from %6.1f to %6.1f ps  %5.1f ps short  +%d stages" \
      $name $sinks $arrival $early $late $short [expr {max($stages, 0)}]]
    if {$stages <= 0 || $pass == 4} {
      continue
    }

    # New stages go between the tap and the group's driver, spread evenly
    # along the way from the net's present driver to the group's driver, so
    # that they also repeat the long wire. Stacked at the group's driver
    # (release 1.0 to 52f10a7), the first stage took the whole wire from
    # the tap, up to 120 um: wire delay, the same at both corners, then
    # made the far groups late at the fast corner only (trial T2: the cube
    # port's registers 74 ps after the reference register at FF at sign-off,
    # 53 ps before it at SS at global route), and hold repair put eight or
    # nine buffers on each cube-port input.
    set driver [$block findInst $name]
    set input  [$driver findITerm A]
    set net    [$input getNet]
    lassign [$driver getLocation] x y
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    lassign [$source getLocation] source_x source_y
    # The way runs straight within the spine. To a driver above or below
    # the spine it runs along the spine to the nearest channel, along the
    # channel to the driver's height, and then to the driver. A straight
    # way from the spine to a north or south channel crosses a partition,
    # where legalization moved the stages into the channel beside the
    # group's driver (the release build: clk_port_north_2's first stage
    # drove 11.2 fF, about 75 um of wire, and its cube-port inputs kept
    # seven hold buffers each).
    set way [list [list $source_x $source_y]]
    if {$y > $spine_high || $y < $spine_low} {
      set channel_x [lindex $channels 0]
      foreach candidate $channels {
        if {abs($x - $candidate) < abs($x - $channel_x)} {
          set channel_x $candidate
        }
      }
      set core_area [$block getCoreArea]
      set channel_x [expr {max([$core_area xMin] + 2000, min([$core_area xMax] - 2000, $channel_x))}]
      lappend way [list $channel_x $source_y] [list $channel_x $y]
    }
    lappend way [list $x $y]
    set legs {}
    set length 0.0
    for {set index 1} {$index < [llength $way]} {incr index} {
      lassign [lindex $way [expr {$index - 1}]] from_x from_y
      lassign [lindex $way $index] to_x to_y
      set leg [expr {hypot($to_x - $from_x, $to_y - $from_y)}]
      lappend legs [list $from_x $from_y $to_x $to_y $leg]
      set length [expr {$length + $leg}]
    }
    for {set stage 1} {$stage <= $stages} {incr stage} {
      dict incr line_stages $name
      set distance [expr {$length * $stage / ($stages + 1)}]
      foreach leg $legs {
        lassign $leg from_x from_y to_x to_y leg_length
        if {$distance <= $leg_length || $leg eq [lindex $legs end]} {
          set share [expr {$leg_length > 0 ? min(1.0, $distance / $leg_length) : 0.0}]
          break
        }
        set distance [expr {$distance - $leg_length}]
      }
      set net [clock_buffer ${name}_delay_[dict get $line_stages $name] $delay_cell \
        [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}] $net]
    }
    $input disconnect
    $input connect $net
    dict set added $name [list $arrival $stages]
  }
  if {[dict size $added] == 0} {
    break
  }
  detailed_placement
}

# ---------------------------------------------------------------------------
# Balance at the fast corner
# ---------------------------------------------------------------------------

# The lines are set at the slow corner. Wire takes a larger share of the
# trees than of the lines, so the fast corner is reported beside it.
estimate_parasitics -placement
foreach name $groups {
  set pins [clock_sink_pins [$block findNet ${name}_clk]]
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  puts [format "  %-18s slow %6.1f ps  fast %6.1f ps at the clock pins, %d line stages" \
    $name [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}] [dict get $line_stages $name]]
}

# Port skew as sign-off reads it: the latest and earliest port register of
# the core clock against their mean, at each corner of the session
set port_pins [lmap name $core_port_pins {sta::find_pin $name}]
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  set values [lmap pin $port_pins {get_property $pin $property}]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "Port skew, %s corner: %d port registers, mean %.1f ps, from %.1f to %.1f ps, skew %.1f ps" \
    $corner [llength $values] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
}
