# clock tree preparation

# Take the SRAM clock pins off their clock nets, so that each tree is built
# for its registers alone. Where a macro clock gate drives the pin, its clock
# input is taken off instead, and the gate stays on the pin. cts_finish.tcl
# hangs them on early taps, which the tree builder would not give them.
# A macro clock gate is swapped for a strong one and stands beside its
# macro pin, so that its delay into the pin, which the early tap must cover,
# stays small. ICGx5p33DC_ASAP7_75t_SL takes 18 ps into the 25 fF pin at the
# fast corner, where the ICGx2_ASAP7_75t_L of the RTL takes 39 ps.
set ::macro_gate_master [[ord::get_db] findMaster ICGx5p33DC_ASAP7_75t_SL]
proc place_macro_gate {gate macro pin} {
  $gate swapMaster $::macro_gate_master
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin_box [$pin getBBox]
  set macro_box [$macro getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $width - 3 * $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + 3 * $dbu}]
  }
  $gate setLocation $x $y
}

set ::sram_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    set macro_pin "[$inst getName]/[get_property $pin lib_pin_name]"
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      incr gated
      place_macro_gate $gate $inst $iterm
      set iterm [$gate findITerm CLK]
      set net [$iterm getNet]
    }
    lappend ::sram_clock_pins [list [$iterm getInst] [$iterm getMTerm] $net $inst $macro_pin]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off their trees, $gated of them behind gates"

# Split each register gate that drives more registers than a leaf cluster
# into copies on the same clock and enable, each beside a strip of its group.
# Behind one gate a large group got two levels of buffers of its own, which
# the tree then added to the insertion of every other register.
set gate_cluster 32
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set copies 0
foreach gate [[ord::get_db_block] getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend loads [list {*}[[$iterm getInst] getLocation] $iterm]
    }
  }
  if {[llength $loads] <= $gate_cluster || [llength $loads] != [llength [$output getITerms]] - 1} {
    continue
  }

  # strips across the group, upright, each sorted bottom to top
  set count [expr {int(ceil([llength $loads] / double($gate_cluster)))}]
  set strips [expr {int(ceil(sqrt($count)))}]
  set per_strip [expr {int(ceil([llength $loads] / double($strips)))}]
  set by_x [lsort -integer -index 0 $loads]
  set chunks {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set column [lsort -integer -index 1 [lrange $by_x [expr {$strip * $per_strip}] [expr {($strip + 1) * $per_strip - 1}]]]
    for {set start 0} {$start < [llength $column]} {incr start $gate_cluster} {
      lappend chunks [lrange $column $start [expr {$start + $gate_cluster - 1}]]
    }
  }

  # the gate keeps the first chunk, each copy takes one more
  set index 0
  foreach chunk $chunks {
    set sum_x 0
    set sum_y 0
    foreach load $chunk {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set x [expr {$sum_x / [llength $chunk]}]
    set y [expr {$sum_y / [llength $chunk]}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set name "[$gate getName]_copy$index"
      set copy [odb::dbInst_create [ord::get_db_block] $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set copy_net [odb::dbNet_create [ord::get_db_block] "${name}_clock"]
      [$copy findITerm GCLK] connect $copy_net
      foreach load $chunk {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
    incr index
  }
}
puts "cts: $copies copies of register gates, at most $gate_cluster registers behind each"

# Root net of a clock's tree: the output of the clock_mux cell that its port
# feeds, behind the port buffer if there is one
proc tree_root {clock} {
  set nets [list [[ord::get_db_block] findNet [get_name [get_ports $clock]]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match AO22* $master]} {
        return [[[$iterm getInst] findITerm Y] getNet]
      }
      if {[string match BUF* $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  error "cts: no clock_mux behind $clock"
}

# Build each tree from its clock_mux output. Left to itself the tree builder
# also buffers the short nets from the clock pins to the muxes, and copies the
# muxes out into the core, which moves the root of every tree away from the
# pins in both modes.
set_cts_config -skip_nets [lmap port [get_ports {core_clk fab_clk mac_clk cpri_clk scan_clk}] {get_name $port}]

# Put a strong buffer beside each mux. The mux alone drove the long wire to
# the first buffer of the tree, 118 ps on the core tree. It also marks the
# point after the mux where cts_finish.tcl balances the trees.
set ::root_buffers {}
set ::root_buffers_by_net {}
foreach clock {core_clk fab_clk mac_clk cpri_clk} {
  set mux_output [tree_root $clock]
  dict set ::root_buffers_by_net [$mux_output getName] $clock
  foreach iterm [$mux_output getITerms] {
    if {[$iterm isOutputSignal]} {
      set location [[$iterm getInst] getLocation]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set root_buffer [insert_buffer -net [$mux_output getName] -buffer_cell BUFx24_ASAP7_75t_SL \
    -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu) + 1.0}]] \
    -buffer_name ${clock}_root -net_name ${clock}_root]
  set_dont_touch $root_buffer
  dict set ::root_buffers $clock [[ord::get_db_block] findInst [get_full_name $root_buffer]]
}
