# Clock tree stages

set mode $::env(STAGES_MODE)
set report_path $::env(STAGES_REPORT)

proc fail {message} {
  puts "tree_stages: $message"
  puts "tree_stages: FAIL"
  exit 1
}

set parasitics $::env(STAGES_SPEF)
foreach path [concat [list $::env(STAGES_LAYOUT) $::env(STAGES_SDC)] [lsearch -all -inline -not [list $parasitics] estimate] $::env(STAGES_LIBS)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# read the routed layout at the corner
read_db $::env(STAGES_LAYOUT)
foreach lib $::env(STAGES_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(STAGES_SDC)
set_propagated_clock [all_clocks]

# Placement estimates time a tree that is not yet routed.
if {$parasitics eq "estimate"} {
  source $::env(STAGES_RC_SCRIPT)
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "tree_stages: $mode, $::env(STAGES_LAYOUT)"

# Routed length of a net by layer, in microns. The decoder's opcodes are
# those of odb's dbWireDecoder: 0 to 2 start a path, 4 and 5 are points,
# 6 and 7 vias and 12 the end.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  set layer ""
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == 12} {
      break
    }
    if {$opcode in {0 1 2}} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode in {6 7}} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        dict incr layers $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  set result {}
  dict for {layer length} $layers {
    if {$length > 0} {
      lappend result "$layer [format %.1f [expr {$length / double($::dbu)}]]"
    }
  }
  return [join $result ", "]
}

# Walk from a clock pin up to the port, returning the pins on the way
proc clock_path {pin} {
  set pins [list $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port]} {
        lappend pins $port
      }
      break
    }
    lappend pins $driver
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set input ""
    foreach candidate [get_pins -of_objects $cell -filter "direction==input"] {
      if {[llength [get_property $candidate clocks]]} {
        set input $candidate
        break
      }
    }
    if {$input eq ""} {
      fail "no clock input found on [get_full_name $cell] ($master)"
    }
    lappend pins $input
    set pin $input
  }
  return [lreverse $pins]
}

# Tree of a register, by the clock mux on its path
proc tree_of_path {pins} {
  foreach pin $pins {
    if {[regexp {u_(core|fab|mac|cpri)_clock_mux\.u_mux/} [get_full_name $pin] -> tree]} {
      return $tree
    }
  }
  return ""
}

# latest free and gated register of each tree
set latest {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set gated 0
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $master]} {
      set gated 1
      break
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]]
  }
  set driver_cell [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
  set key "[expr {$gated ? "gated" : "free"}],$driver_cell"
  if {![dict exists $latest $key] || $arrival > [lindex [dict get $latest $key] 0]} {
    dict set latest $key [list $arrival $pin]
  }
}
if {![dict size $latest]} {
  fail "no register clock pins with an arrival"
}

# latest leaf of each kind in each tree
set chosen {}
dict for {key item} $latest {
  lassign [split $key ,] kind
  lassign $item arrival pin
  set pins [clock_path $pin]
  set tree [tree_of_path $pins]
  if {$tree eq ""} {
    continue
  }
  if {![dict exists $chosen $tree,$kind] || $arrival > [lindex [dict get $chosen $tree,$kind] 0]} {
    dict set chosen $tree,$kind [list $arrival $pin $pins]
  }
}

# one table a register, a row a stage
set report [open $report_path w]
puts $report "mode $mode, corner $::env(STAGES_CORNER), parasitics from $parasitics, latest rising arrivals in ps with the SDC's derates"
foreach key [lsort [dict keys $chosen]] {
  lassign [split $key ,] tree kind
  lassign [dict get $chosen $key] arrival pin pins
  puts $report ""
  puts $report [format "%s tree, latest %s register %s, %.1f ps" $tree $kind [get_full_name $pin] $arrival]
  puts $report [format "%-58s %-26s %8s %7s %7s %6s  %s" "stage (instance or port)" "cell" arrival cell wire fanout "wire (layer um)"]
  set previous ""
  set previous_arrival ""
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set item [lindex $pins $index]
    set arrival_here [get_property $item arrival_max_rise]
    set is_port [expr {[string first / [get_full_name $item]] < 0}]
    if {$is_port} {
      set name [get_full_name $item]
      set master port
    } else {
      set name [get_full_name [get_cells -of_objects $item]]
      set master [get_property [get_cells -of_objects $item] ref_name]
    }
    set direction [expr {$is_port ? "output" : [get_property $item direction]}]
    if {$direction eq "input"} {
      set wire_delay [expr {$previous_arrival eq "" ? 0.0 : $arrival_here - $previous_arrival}]
      set input_arrival $arrival_here
      if {$index == [llength $pins] - 1} {
        puts $report [format "%-58s %-26s %8.1f %7s %7.1f %6s  %s" [string range $name end-57 end] $master $arrival_here - $wire_delay - -]
      }
      set pending_wire $wire_delay
      continue
    }
    set cell_delay [expr {[info exists input_arrival] && !$is_port ? $arrival_here - $input_arrival : 0.0}]
    set net [get_nets -quiet -of_objects $item]
    set fanout [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
    set db_net [$block findNet [get_full_name $net]]
    set layers [expr {$db_net eq "NULL" ? "-" : [wire_layers $db_net]}]
    set wire_in [expr {[info exists pending_wire] ? [format %.1f $pending_wire] : "-"}]
    puts $report [format "%-58s %-26s %8.1f %7.1f %7s %6d  %s" [string range $name end-57 end] $master $arrival_here $cell_delay $wire_in $fanout $layers]
    set previous_arrival $arrival_here
    unset -nocomplain input_arrival pending_wire
  }
}
puts $report ""
puts $report "cell: delay from the cell's clock input to its output; wire: delay from the driver before it to its input"
close $report
puts "tree_stages: [dict size $chosen] paths written to $report_path"
