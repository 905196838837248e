# ---------------------------------------------------------------------------
# port_reference.tcl
# Reference register of a level's port budgets
# ---------------------------------------------------------------------------

# A level's port budgets count from its own register nearest the mean clock
# arrival over its own registers, at the corner timed. With one corner and
# any partition read as a macro, at_mean_arrival names that register. A
# flat session leaves out the registers inside the partitions. A session
# with the slow and the fast corner can hold only one reference register
# per clock, so it takes the slow corner's and moves the -min delays by the
# fast corner's difference to its own, at which hold is judged.

namespace eval ::port_reference {
  variable input_move
  variable output_move
}

# Instance names of the partitions that this session reads as netlists
proc ::port_reference::partition_netlists {} {
  set names {}
  foreach cell [get_cells -quiet -filter "ref_name == ddm_rx"] {
    if {[get_property $cell is_hierarchical]} {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# The top's own registers of CLOCK with their latency at each corner, and
# the mean over them at each corner: {pins means}
proc ::port_reference::own_registers {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set partitions [partition_netlists]
  if {![llength $partitions] || ![dict size $means]} {
    return [list $pins $means]
  }
  set own {}
  dict for {pin corners} $pins {
    set inside 0
    foreach partition $partitions {
      if {[string first "$partition/" [get_full_name $pin]] == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      dict set own $pin $corners
    }
  }
  if {![dict size $own]} {
    error "port_reference: $name reaches no register outside the partitions"
  }
  set sums {}
  dict for {pin corners} $own {
    dict for {corner time} $corners {
      dict lappend sums $corner $time
    }
  }
  set means [dict map {corner values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
  return [list $own $means]
}

# The register nearest the mean at the corners named, ranked as
# at_mean_arrival ranks: the largest distance over those corners, then the
# name
proc ::port_reference::nearest {clock pins means corners} {
  set ranked {}
  dict for {pin times} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} {
      continue
    }
    set off 0
    foreach corner $corners {
      set off [expr {max($off, abs([dict get $rising $clock $corner] - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_reference: $clock reaches every register inverted"
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

# Early (min) or late (max) clock arrival of CLOCK's rising edge at a
# register pin, at one corner, in seconds
proc ::port_reference::arrival {clock pin corner side} {
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
  set key [list $clock $corner rise]
  if {![dict exists $edges $key]} {
    error "port_reference: no $side arrival of $clock at [get_full_name $pin] at corner $corner"
  }
  return [dict get $edges $key]
}

proc port_reference {clock} {
  upvar #0 ::port_reference::input_move input_move ::port_reference::output_move output_move
  set input_move($clock)  0.0
  set output_move($clock) 0.0
  set partitions [::port_reference::partition_netlists]
  lassign [::port_reference::own_registers $clock] pins means
  set corners [dict keys $means]
  if {![llength $corners]} {
    return [at_mean_arrival $clock]
  }
  if {[llength $corners] == 1} {
    if {![llength $partitions]} {
      return [at_mean_arrival $clock]
    }
    set pin [::port_reference::nearest $clock $pins $means $corners]
    return [list -clock $clock -reference_pin $pin]
  }
  if {[lsort $corners] ne {fast slow}} {
    error "port_reference: corners $corners loaded; one corner, or slow and fast"
  }
  if {[llength $partitions]} {
    error "port_reference: partitions read as netlists with two corners loaded"
  }
  set slow [::port_reference::nearest $clock $pins $means slow]
  set fast [::port_reference::nearest $clock $pins $means fast]
  # Both -min checks take the reference's early arrival
  set move [sta::time_sta_ui [expr {
    [::port_reference::arrival $clock $fast fast min] - [::port_reference::arrival $clock $slow fast min]}]]
  set input_move($clock)  $move
  set output_move($clock) [expr {-$move}]
  puts [format "port_reference: %s from %s, -min inputs %+.2f, -min outputs %+.2f (fast corner: %s)" \
          $clock [get_full_name $slow] $input_move($clock) $output_move($clock) [get_full_name $fast]]
  return [list -clock $clock -reference_pin $slow]
}

proc min_input_delay {clock value} {
  return [expr {$value + $::port_reference::input_move($clock)}]
}

proc min_output_delay {clock value} {
  return [expr {$value + $::port_reference::output_move($clock)}]
}
