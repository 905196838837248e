# ---------------------------------------------------------------------------
# slew_split.tcl
# Slew repair on extracted parasitics: a driver whose routed net is too slow
# at its loads gets a twin that takes the loads of one half of the net
# ---------------------------------------------------------------------------
#
# repair_design times wires on its own estimate: at the ECO stage a
# wire-load model (EST-0027), at global route the gcell estimate. Neither
# sees the resistance that the detailed router gives a net of many pins
# packed in one place. In build E of release 1.1 a BUFx10 drove 71 loads of
# the phase accumulator with 66 ps of slew on the global-route estimate,
# and its far loads read 355 ps at FF once routed, against a limit of
# 320 ps. The procedures here read the slews of the extracted parasitics
# that the session holds, so they run after read_spef.
#
# A twin of the driver (same master, inputs on the same nets) keeps the
# loads' logic depth, so no path gets a stage longer. A net of one load
# gets a repeater at the midpoint instead. Drivers that are not
# combinational standard cells (registers, clock gates, partitions, ports)
# and clock nets are reported and left alone.

# Load pins over (1 - margin) of their slew limit at any corner of the
# session, as a dict of net name -> list of pin names. The report of
# violators is read with the design's limit lowered by the margin, and the
# limit is set back afterwards; the count of violators at the full limit
# must come out the same before and after, or the procedure stops.
proc slew_over_margin {margin corners limit_ps} {
  set before [sta::max_slew_violation_count]
  set_max_transition [expr {(1.0 - $margin) * $limit_ps}] [current_design]
  set found {}
  foreach corner $corners {
    set report [sta::redirect_string_begin
                report_check_types -max_slew -violators -corner $corner -digits 1
                sta::redirect_string_end]
    foreach line [split $report "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} \
              $line -> pin limit slew slack]} {
        continue
      }
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        # The database escapes the brackets of a bus bit, OpenSTA does not
        set name [[sta::sta_to_db_net [get_nets -of_objects $object]] getName]
      } else {
        # A port: its net carries the port's name in the database
        set bterm [[ord::get_db_block] findBTerm $pin]
        if {$bterm eq "NULL"} {
          error "slew_over_margin: $pin is neither a pin nor a port"
        }
        set name [[$bterm getNet] getName]
      }
      if {![dict exists $found $name] || $pin ni [dict get $found $name]} {
        dict lappend found $name $pin
      }
    }
  }
  set_max_transition $limit_ps [current_design]
  set after [sta::max_slew_violation_count]
  if {$after != $before} {
    error "slew_over_margin: $before violators before the lowered limit, $after after it was set back"
  }
  return $found
}

# The kit's slew limit for pins without one of their own. OpenSTA takes
# default_max_transition from the first Liberty read (the kit's SIMPLE
# views give 4000 ps, the others 320 ps), and the sessions read
# cell_libs(slow) first. The value is in the view's time unit, ps.
proc library_slew_limit {} {
  global cell_libs
  set path [lindex $cell_libs(slow) 0]
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "library_slew_limit: $path does not give times in ps"
  }
  if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
    error "library_slew_limit: no default_max_transition in $path"
  }
  return $limit
}

proc slew_split_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

# Where a pin is. A partition's origin can lie 100 um and more from its pin,
# which put the first twins of build G far from their loads.
proc slew_split_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Splits the loads of each net in nets (names) between its driver and a
# twin of the driver, or gives a net of one load a repeater. Returns the
# number of cells added.
proc slew_split {nets prefix {repeater_master BUFx4_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set added 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "slew_split: no net $name in the database"
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "slew_split: $name is a clock net, left alone"
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      puts "slew_split: $name has a port, left alone"
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      puts "slew_split: $name has no cell driver, left alone"
      continue
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [slew_split_is_register $master]} {
      puts "slew_split: $name is driven by [$inst getName] ([$master getName]), left alone"
      continue
    }
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {$outputs != 1 || [llength $loads] == 0} {
      puts "slew_split: $name ([llength $loads] loads, [$master getName]) left alone"
      continue
    }

    # A net of one load has nothing to share. Its slew comes from the wire
    # (build G: a BUFx2 with 77 ps at its pin gave 321 ps over 108 um), so a
    # repeater at the midpoint takes half the wire.
    if {[llength $loads] == 1} {
      set load [lindex $loads 0]
      lassign [slew_split_pin_xy $driver] dx dy
      lassign [slew_split_pin_xy $load] lx ly
      set repeater_name "${prefix}_$added"
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_master] $repeater_name]
      set repeater_net [odb::dbNet_create $block "${prefix}_net_$added"]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $repeater_net
      $load disconnect
      $load connect $repeater_net
      $repeater setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
      $repeater setPlacementStatus PLACED
      puts [format "slew_split: %s (%s, 1 load) -> repeater %s at (%.1f, %.1f) um" $name [$master getName] \
        $repeater_name [expr {($dx + $lx) / 2000.0}] [expr {($dy + $ly) / 2000.0}]]
      incr added
      continue
    }

    # The loads in order along the wider side of their box, cut in two
    # halves; the driver keeps the half whose centre lies nearer to it
    set xs {}
    set ys {}
    set points {}
    foreach iterm $loads {
      lassign [slew_split_pin_xy $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend points [list $x $y $iterm]
    }
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first  [lrange $points 0 [expr {$half - 1}]]
    set second [lrange $points $half end]
    lassign [slew_split_pin_xy $driver] dx dy
    set centres {}
    foreach group [list $first $second] {
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set n [llength $group]
      lappend centres [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    set distances {}
    foreach centre $centres {
      lappend distances [expr {abs([lindex $centre 0] - $dx) + abs([lindex $centre 1] - $dy)}]
    }
    if {[lindex $distances 0] <= [lindex $distances 1]} {
      set moved  $second
      set centre [lindex $centres 1]
    } else {
      set moved  $first
      set centre [lindex $centres 0]
    }

    # The twin's inputs join the driver's input nets, so it stands inside
    # the box of their pins, at the point nearest that centre. Placed at the
    # far loads instead, a twin stretched its input net from 99 to 197 um
    # in build G and had 359 ps at its own input.
    set box [list $dx $dy $dx $dy]
    set first_net 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set in_net [$iterm getNet]
      if {$in_net eq "NULL"} {
        continue
      }
      set net_box [list $dx $dy $dx $dy]
      foreach pin [$in_net getITerms] {
        lassign [slew_split_pin_xy $pin] px py
        set net_box [list [expr {min([lindex $net_box 0], $px)}] [expr {min([lindex $net_box 1], $py)}] \
                          [expr {max([lindex $net_box 2], $px)}] [expr {max([lindex $net_box 3], $py)}]]
      }
      if {$first_net} {
        set box $net_box
        set first_net 0
      } else {
        set box [list [expr {max([lindex $box 0], [lindex $net_box 0])}] \
                      [expr {max([lindex $box 1], [lindex $net_box 1])}] \
                      [expr {min([lindex $box 2], [lindex $net_box 2])}] \
                      [expr {min([lindex $box 3], [lindex $net_box 3])}]]
      }
    }
    if {[lindex $box 0] > [lindex $box 2] || [lindex $box 1] > [lindex $box 3]} {
      set box [list $dx $dy $dx $dy]
    }
    set centre [list [expr {min(max([lindex $centre 0], [lindex $box 0]), [lindex $box 2])}] \
                     [expr {min(max([lindex $centre 1], [lindex $box 1]), [lindex $box 3])}]]

    set twin_name "${prefix}_$added"
    set twin [odb::dbInst_create $block $master $twin_name]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set in_net [$iterm getNet]
      if {$in_net ne "NULL"} {
        [$twin findITerm [$mterm getName]] connect $in_net
      }
    }
    set twin_net [odb::dbNet_create $block "${prefix}_net_$added"]
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach point $moved {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $twin_net
    }
    $twin setLocation {*}$centre
    $twin setPlacementStatus PLACED
    puts [format "slew_split: %s (%s, %d loads) -> %s takes %d loads at (%.1f, %.1f) um" \
      $name [$master getName] [llength $loads] $twin_name [llength $moved] \
      [expr {[lindex $centre 0] / 1000.0}] [expr {[lindex $centre 1] / 1000.0}]]
    incr added
  }
  return $added
}
