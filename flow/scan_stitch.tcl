# scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set chain_file [file normalize [file join [file dirname [info script]] .. build flow scan_chains.txt]]
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chain_file $::env(SCAN_CHAINS_FILE)
}

# Follow a clock net up through buffers, inverters and clock gates to the
# clock_mux at the root of its tree. An empty result means no mux was found.
proc scan_clock_tree {net} {
  set net_name [$net getName]
  if {[info exists ::scan_tree_of($net_name)]} {
    return $::scan_tree_of($net_name)
  }
  set tree ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inst_name [string map {\\ ""} [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[info exists ::scan_mux_tree($inst_name)]} {
      set tree $::scan_mux_tree($inst_name)
    } elseif {[regexp {^ICG} $master]} {
      set tree [scan_clock_tree [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $master]} {
      set tree [scan_clock_tree [[$inst findITerm A] getNet]]
    }
  }
  set ::scan_tree_of($net_name) $tree
  return $tree
}

# Remove a driver whose outputs no longer reach anything, and the buffers
# and tie cells behind it that served only it.
proc scan_sweep {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF|HB|INV|AND2|AND|OR|AO|OA|NAND|NOR|XOR|XNOR)} $master]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && $driver ne ""} {
      scan_sweep $driver
    } elseif {!$loads && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# find the clock muxes
array unset ::scan_tree_of
array unset ::scan_mux_tree
set trees {core fab mac cpri}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ ""} [$inst getName]]
  if {[regexp {u_(core|fab|mac|cpri)_clock_mux\.u_mux$} $inst_name -> tree]} {
    set ::scan_mux_tree($inst_name) $tree
  }
}
if {[array size ::scan_mux_tree] != [llength $trees]} {
  error "scan_stitch: found [array size ::scan_mux_tree] clock muxes, not [llength $trees]"
}

# sort the scan flops by tree
set dbu [$block getDbUnitsPerMicron]
foreach tree $trees {
  set flops_of($tree) {}
}
set first_stages 0
set unclocked 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master]} {
    continue
  }
  if {![string match SDFH* $master]} {
    error "scan_stitch: [$inst getName] ($master) is a falling-edge scan flop"
  }
  set tree [scan_clock_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq ""} {
    puts "scan_stitch: [$inst getName] has no clock_mux behind its clock"
    incr unclocked
    continue
  }
  lassign [$inst getLocation] x y
  # A synchronizer's first stage may sit inside a chain but never at its end,
  # where the scan_out gate would load the metastable node and fail the
  # crossing check. The sync_cell wrapper names that stage stage[0].
  set name [string map {\\ ""} [$inst getName]]
  set first_stage [regexp {(^|\.)stage\[0\]} $name]
  incr first_stages $first_stage
  lappend flops_of($tree) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $first_stage]
}
if {$unclocked} {
  error "scan_stitch: $unclocked scan flops are clocked from no clock_mux"
}
set flop_total 0
foreach tree $trees {
  set flop_count($tree) [llength $flops_of($tree)]
  incr flop_total $flop_count($tree)
  if {!$flop_count($tree)} {
    error "scan_stitch: the $tree tree has no scan flops"
  }
  puts "scan_stitch: $tree tree has $flop_count($tree) scan flops"
}
if {!$first_stages} {
  error "scan_stitch: no synchronizer first stage (sync_cell stage\[0\]) found by name"
}
puts "scan_stitch: $first_stages synchronizer first stages kept off the chain ends"

# Share the chains out by the highest-average rule, so that every tree has
# one and the longest chain is as short as the split allows.
foreach tree $trees {
  set chains_of($tree) 1
}
for {set given [llength $trees]} {$given < $chain_count} {incr given} {
  set best ""
  foreach tree $trees {
    if {$best eq "" || $flop_count($tree) * $chains_of($best) > $flop_count($best) * $chains_of($tree)} {
      set best $tree
    }
  }
  incr chains_of($best)
}

# Cut each tree into upright strips of equal flop count, one a chain, and
# order each strip as a serpentine of an even number of columns, so that a
# chain starts and ends at the south edge where the scan pins are.
set chains {}
foreach tree $trees {
  set flops [lsort -real -index 1 $flops_of($tree)]
  set count [llength $flops]
  set strips $chains_of($tree)
  for {set strip 0} {$strip < $strips} {incr strip} {
    set members [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    set size [llength $members]
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]

    # The serpentine is shortest with columns sqrt(3 w h / n) wide.
    set pitch [expr {sqrt(3.0 * $width * $height / $size)}]
    set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]
    set columns [expr {min($columns, max(1, $size))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
      set part [lrange $members [expr {$column * $size / $columns}] [expr {($column + 1) * $size / $columns - 1}]]
      if {$column % 2} {
        lappend order {*}[lsort -real -decreasing -index 2 $part]
      } else {
        lappend order {*}[lsort -real -increasing -index 2 $part]
      }
    }

    # move the last flop that is no first stage to the end
    for {set last [expr {$size - 1}]} {$last >= 0 && [lindex $order $last 3]} {incr last -1} {}
    if {$last < 0} {
      error "scan_stitch: a $tree chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set center [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}]
    lappend chains [list $center $tree [lmap flop $order {lindex $flop 0}]]
  }
}

# Number the chains from west to east, as the scan pins stand.
set chains [lsort -real -index 0 $chains]

# find the scan control nets
set mode_net [[$block findBTerm scan_mode] getNet]
if {$mode_net eq "NULL"} {
  error "scan_stitch: scan_mode has no net"
}

# stitch every chain
set description {}
set index 0
foreach chain $chains {
  lassign $chain center tree members
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  # Take the chain input behind the port's input buffer where one stands.
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $previous
  }
  set loads [$previous getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      set previous [[$buffer findITerm Y] getNet]
    }
  }

  # chain the flops, QN into the next SI
  set names {}
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne "NULL"} {
      $scan_input disconnect
      set driver ""
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads && $driver ne ""} {
        scan_sweep $driver
      }
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[string map {\\ "" . _ \[ _ \] _ $ _} [$inst getName]]"]
      $output connect $previous
    }
    lappend names [string map {\\ ""} [$inst getName]]
  }

  # Free the output port from its tie or stand-in driver.
  set out_net [$out_port getNet]
  if {$out_net ne "NULL" && ([llength [$out_net getBTerms]] > 1 || [llength [$out_net getITerms]] > 1)} {
    $out_port disconnect
    set out_net "NULL"
  }
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    scan_sweep $driver
  }

  # gate the chain output with scan_mode beside the last flop
  set last [lindex $members end]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $out_net

  set length [llength $members]
  set parity [expr {$length % 2}]
  lappend description [list $index $tree $length $parity $names]
  puts [format "scan_stitch: chain %2d %-4s %5d flops, parity %d, %s to %s" \
    $index $tree $length $parity [lindex $names 0] [lindex $names end]]
  incr index
}

# Make the scan_clk port buffer a fast SLVT one and keep it. Port buffering
# leaves clock inputs alone, but scan_clk is no clock in func, so it got the
# smallest RVT buffer, which put 34 ps ahead of every tree in shift.
set scan_clock_net [[$block findBTerm scan_clk] getNet]
set port_loads [$scan_clock_net getITerms]
if {[llength $port_loads] != 1 || ![regexp {^BUF} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  error "scan_stitch: scan_clk does not drive one port buffer"
}
set port_buffer [[lindex $port_loads 0] getInst]
$port_buffer swapMaster [$db findMaster BUFx6f_ASAP7_75t_SL]
$port_buffer setDoNotTouch 1
puts "scan_stitch: scan_clk port buffer [$port_buffer getName] is [[$port_buffer getMaster] getName]"

# legalize the new gates and connect their supplies
detailed_placement
global_connect
foreach chain $description {
  set gate [$block findInst "scan_out_gate_[lindex $chain 0]"]
  foreach pin {VDD VSS} {
    if {[[$gate findITerm $pin] getNet] eq "NULL"} {
      error "scan_stitch: [$gate getName] has no $pin"
    }
  }
}

# write the chain description
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain tree length parity, then the flops from scan_in to scan_out"
foreach chain $description {
  lassign $chain index tree length parity names
  puts $stream "chain $index $tree $length $parity"
  foreach name $names {
    puts $stream "  $name"
  }
}
close $stream
puts "scan_stitch: $chain_count chains, $flop_total flops, written to $chain_file"
