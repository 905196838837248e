# ---------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains ordered by placement
# ---------------------------------------------------------------------------

# Sourced after global placement. Chains hold one clock domain each and are
# balanced within it. SDFH has only QN, so every link inverts the shifted
# data, which the shift test allows for.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Flip-flops by clock
# ---------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

# Flip-flops are split into vertical strips of equal count, one a chain,
# and each strip is walked in bands of band_height, west to east and back
set band_height 8.0

proc x_of {inst} { return [lindex [$inst getLocation] 0] }
proc y_of {inst} { return [lindex [$inst getLocation] 1] }

proc serpentine {insts} {
  global band_height dbu
  set keyed {}
  foreach inst $insts {
    set band [expr {int([y_of $inst] / ($band_height * $dbu))}]
    set x    [x_of $inst]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on the first stage of a synchronizer, which would
# let scan_out follow an asynchronous input
proc avoid_synchronizer_end {chain} {
  set last [lindex $chain end]
  if {![string match *meta* [$last getName]]} {
    return $chain
  }
  for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *meta* [[lindex $chain $index] getName]]} {
      return [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
    }
  }
  error "scan: a chain holds only synchronizer stages"
}

proc split_chains {insts count} {
  set by_x [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} $insts]
  set chains {}
  set total  [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [avoid_synchronizer_end [serpentine [lrange $by_x $first $last]]]
  }
  return $chains
}

# ---------------------------------------------------------------------------
# Connection
# ---------------------------------------------------------------------------

# Every scan port gets its own buffer, placed at the pin
proc port_buffer {bterm input output} {
  global port_buffer
  set block [ord::get_db_block]
  regsub -all {[][]} [$bterm getName] _ name
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] ${name}buffer]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set box [$bterm getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# The buffered net of a scan input port
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  regsub -all {[][]} $name _ base
  set buffered [odb::dbNet_create $block ${base}buffered]
  port_buffer $bterm $net $buffered
  return $buffered
}

# A net left with its driver alone loses it, and so on back through the
# driver's inputs. Synthesis buffers the tied scan outputs, so a tie cell
# can sit two cells back from the port.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  if {![$driver isOutputSignal]} {
    return
  }
  set inst   [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# A scan output is tied low in the RTL, and its old driver goes
proc drive_port {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  regsub -all {[][]} $name _ base
  set port_side [odb::dbNet_create $block $base]
  $bterm connect $port_side
  port_buffer $bterm $net $port_side
}

# An input pin that was tied in the RTL is freed for the chain
proc take_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_driver $old
  }
  $iterm connect $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net  [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Links a chain of flip-flops between two nets; the last QN net is returned
proc link_chain {input chain} {
  set net $input
  foreach inst $chain {
    take_input [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN]]
  }
  return $net
}

proc chain_report {file index source sink chain} {
  puts $file [format "chain %2d  %-14s -> %-15s %5d flip-flops" $index $source $sink [llength $chain]]
}
