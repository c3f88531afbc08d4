# scan chain order by clock leaf

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_file [file normalize [file join [file dirname [info script]] .. build flow scan_chains.txt]]
if {[info exists ::env(SCAN_CHAINS_FILE)]} {
  set chain_file $::env(SCAN_CHAINS_FILE)
}

# A link inside one leaf has about 6 ps of hold in hand at FF: SDFHx1 gives
# 33 ps from CLK to QN at its usual load, less the 5% early derate, against
# up to 7 ps of SI hold, 10 ps of hold uncertainty and the 10 ps
# HOLD_SLACK_MARGIN. A link into another leaf may lose 4 ps of that, which
# sets the band width, and keeps 2 ps for the spread inside a leaf.
set hold_budget 4.0

# The SDC derates clock cells and wires by 5% each way. The part of the two
# clock paths below their common tree net loses that twice, which on leaves
# of distant branches costs more than their arrivals differ.
set clock_derate 0.05

proc restitch_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc restitch_place {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::restitch_dbu)}] [expr {$y / double($::restitch_dbu)}]]
}
set ::restitch_dbu $dbu

# Scan inputs and scan_out gates on a net, through buffers
proc restitch_successors {net {depth 4}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found $inst
    } elseif {[string match scan_out_gate_* [$inst getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && [regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[restitch_successors $output [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Flops of a chain from its scan_in port to its scan_out gate
proc restitch_trace {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_restitch: scan_in\[$index\] has no net"
  }
  set net [$port getNet]
  set flops {}
  while 1 {
    set found [restitch_successors $net]
    if {[llength $found] != 1} {
      error "scan_restitch: chain $index has [llength $found] scan loads after [expr {[llength $flops] ? [restitch_name [lindex $flops end]] : "scan_in\[$index\]"}]"
    }
    set inst [lindex $found 0]
    if {[string match scan_out_gate_* [$inst getName]]} {
      if {[$inst getName] ne "scan_out_gate_$index"} {
        error "scan_restitch: chain $index ends at [$inst getName]"
      }
      return $flops
    }
    if {[llength $flops] > 100000} {
      error "scan_restitch: chain $index does not end"
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_restitch: [restitch_name $inst] has no QN net"
    }
  }
}

# Move a pin to a net, returning the name of the net it left
proc restitch_connect {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return {}
  }
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL"} {
    return {}
  }
  return [list [$old getName]]
}

# Remove a buffer left without loads, and those behind it that fed it alone
proc restitch_sweep {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  set removed 1
  if {$input ne "NULL"} {
    incr removed [restitch_sweep $input]
  }
  return $removed
}

# Tree nets above a leaf, up to the clock mux, with their arrivals
proc restitch_above {leaf} {
  if {[dict exists $::restitch_above $leaf]} {
    return [dict get $::restitch_above $leaf]
  }
  set block [ord::get_db_block]
  set above {}
  set net [$block findNet $leaf]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_min_rise]
    dict set ::restitch_net_arrival [$net getName] $arrival
    lappend above [$net getName]
    set net [[$inst findITerm $input] getNet]
  }
  dict set ::restitch_above $leaf $above
  return $above
}

# Hold lost on a link from one leaf into another: the later capture clock,
# and the late derate on the capture path below the common net. The early
# arrivals carry the early derate already.
proc restitch_loss {from to} {
  if {$from eq $to} {
    return 0.0
  }
  set key "$from $to"
  if {[dict exists $::restitch_losses $key]} {
    return [dict get $::restitch_losses $key]
  }
  set launch [dict get $::restitch_arrival $from]
  set capture [dict get $::restitch_arrival $to]
  set launch_above [restitch_above $from]
  set common 0.0
  foreach net [restitch_above $to] {
    if {$net in $launch_above} {
      set common [dict get $::restitch_net_arrival $net]
      break
    }
  }
  set scale [expr {2.0 * $::restitch_derate / (1.0 - $::restitch_derate)}]
  set loss [expr {$capture - $launch + $scale * ($capture - $common)}]
  dict set ::restitch_losses $key $loss
  return $loss
}

# Links of a chain: length, entries into later leaves, and links whose
# estimated loss exceeds the budget
proc restitch_links {flops} {
  set length 0.0
  set later 0
  set beyond 0
  set previous ""
  foreach inst $flops {
    if {$previous ne ""} {
      lassign [restitch_place $previous] x0 y0
      lassign [restitch_place $inst] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      set from [dict get $::restitch_leaf_of $previous]
      set to [dict get $::restitch_leaf_of $inst]
      if {$from ne $to && [dict get $::restitch_arrival $to] > [dict get $::restitch_arrival $from]} {
        incr later
      }
      if {[restitch_loss $from $to] > $::restitch_budget} {
        incr beyond
      }
    }
    set previous $inst
  }
  return [list $length $later $beyond]
}

# Order flops from a point by repeated nearest neighbour
proc restitch_walk {flops x y} {
  set left [lmap inst $flops {list $inst {*}[restitch_place $inst]}]
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e12
    set position 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# Order the leaves of one band from a point. The next leaf is the nearest
# one that the last can enter within the budget, or else the nearest. Walked
# backwards, each leaf found is the one ahead of the last.
proc restitch_band_order {leaves members x y last {backwards 0}} {
  set order {}
  while {[llength $leaves]} {
    set best ""
    set best_distance 1e12
    set near ""
    set near_distance 1e12
    set position 0
    foreach leaf $leaves {
      set distance 1e12
      foreach inst [dict get $members $leaf] {
        lassign [restitch_place $inst] fx fy
        set distance [expr {min($distance, abs($fx - $x) + abs($fy - $y))}]
      }
      if {$distance < $near_distance} {
        set near $position
        set near_distance $distance
      }
      if {$last eq ""} {
        set loss 0.0
      } elseif {$backwards} {
        set loss [restitch_loss $leaf $last]
      } else {
        set loss [restitch_loss $last $leaf]
      }
      if {$loss <= $::restitch_budget && $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    if {$best eq ""} {
      set best $near
    }
    set last [lindex $leaves $best]
    set walked [restitch_walk [dict get $members $last] $x $y]
    lappend order {*}$walked
    lassign [restitch_place [lindex $walked end]] x y
    set leaves [lreplace $leaves $best $best]
  }
  return $order
}

proc restitch_first_stage {inst} {
  return [regexp {(^|\.)stage\[0\]} [restitch_name $inst]]
}

# read the chain description
if {![file exists $chain_file]} {
  error "scan_restitch: no chain description $chain_file"
}
set described {}
set names_of {}
set stream [open $chain_file]
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "chain"} {
    lassign $words - current tree length parity
    dict set described $current [list $tree $length $parity]
    dict set names_of $current {}
  } elseif {[llength $words] == 1 && ![string match #* $line]} {
    dict lappend names_of $current [lindex $words 0]
  }
}
close $stream
set chain_count [dict size $described]
if {$chain_count != 16} {
  error "scan_restitch: $chain_file describes $chain_count chains, not 16"
}

# trace the chains in the layout
set ::restitch_budget $hold_budget
set ::restitch_derate $clock_derate
set ::restitch_above {}
set ::restitch_net_arrival {}
set ::restitch_losses {}
set ::restitch_leaf_of {}
set leaf_members {}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [restitch_trace $index]
  lassign [dict get $described $index] tree length parity
  set names [dict get $names_of $index]
  set traced [lmap inst $flops {restitch_name $inst}]
  if {[lsort $traced] ne [lsort $names]} {
    error "scan_restitch: chain $index in the layout holds other flops than $chain_file gives"
  }
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL"} {
      error "scan_restitch: [restitch_name $inst] has no clock"
    }
    dict set ::restitch_leaf_of $inst [$leaf getName]
    dict lappend leaf_members [$leaf getName] $inst
  }
  lappend chains [list $index $tree $parity $flops]
}

# Estimate each leaf's arrival at the fast corner as the mean over its flops
set ::restitch_arrival {}
dict for {leaf flops} $leaf_members {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_min_rise]}]
  }
  dict set ::restitch_arrival $leaf [expr {$sum / [llength $flops]}]
}
set arrivals [lsort -real [dict values $::restitch_arrival]]
puts [format "scan_restitch: %d leaves, arrivals %.1f to %.1f ps at the fast corner" \
  [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]

# order every chain by leaf
set core_box [$block getCoreArea]
set south [expr {[$core_box yMin] / double($dbu)}]
set totals {0.0 0 0 0.0 0 0}
set description {}
foreach chain $chains {
  lassign $chain index tree parity flops
  lassign [restitch_links $flops] length_before later_before beyond_before

  # group the flops by leaf, latest leaf first
  set members {}
  foreach inst $flops {
    dict lappend members [dict get $::restitch_leaf_of $inst] $inst
  }
  set leaves [lmap pair [lsort -real -decreasing -index 1 [lmap leaf [dict keys $members] {
    list $leaf [dict get $::restitch_arrival $leaf]
  }]] {lindex $pair 0}]

  # cut the leaves into bands
  set bands {}
  set band {}
  set top ""
  foreach leaf $leaves {
    set arrival [dict get $::restitch_arrival $leaf]
    if {$top ne "" && $top - $arrival > $hold_budget} {
      lappend bands $band
      set band {}
      set top ""
    }
    if {$top eq ""} {
      set top $arrival
    }
    lappend band $leaf
  }
  lappend bands $band

  # Start at the south edge below the chain, where the scan pins are. The
  # last band is walked from there too and then reversed, so that the chain
  # also ends near the pins.
  set sum_x 0.0
  foreach inst $flops {
    set sum_x [expr {$sum_x + [lindex [restitch_place $inst] 0]}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y $south
  set order {}
  set last ""
  set band_index 0
  foreach band $bands {
    incr band_index
    if {$band_index == [llength $bands] && [llength $bands] > 1} {
      set ending [lreverse [restitch_band_order $band $members $x $south "" 1]]
      lappend order {*}$ending
    } else {
      set walked [restitch_band_order $band $members $x $y $last]
      lappend order {*}$walked
      lassign [restitch_place [lindex $walked end]] x y
      set last [dict get $::restitch_leaf_of [lindex $walked end]]
    }
  }

  # Keep a synchronizer first stage off the end: take the last other flop
  # of the last leaf to the end, or else swap the last two leaves.
  for {set tries 0} {[restitch_first_stage [lindex $order end]] && $tries < [llength $leaves]} {incr tries} {
    set leaf [dict get $::restitch_leaf_of [lindex $order end]]
    set start [llength $order]
    while {$start > 0 && [dict get $::restitch_leaf_of [lindex $order [expr {$start - 1}]]] eq $leaf} {
      incr start -1
    }
    set moved ""
    for {set position [expr {[llength $order] - 1}]} {$position >= $start} {incr position -1} {
      if {![restitch_first_stage [lindex $order $position]]} {
        set moved $position
        break
      }
    }
    if {$moved ne ""} {
      puts "scan_restitch: chain $index ends on [restitch_name [lindex $order $moved]], not on a synchronizer first stage"
      set order [concat [lreplace $order $moved $moved] [list [lindex $order $moved]]]
      break
    }
    if {$start == 0} {
      break
    }
    set before $start
    set previous_leaf [dict get $::restitch_leaf_of [lindex $order [expr {$before - 1}]]]
    while {$before > 0 && [dict get $::restitch_leaf_of [lindex $order [expr {$before - 1}]]] eq $previous_leaf} {
      incr before -1
    }
    set order [concat [lrange $order 0 [expr {$before - 1}]] [lrange $order $start end] \
      [lrange $order $before [expr {$start - 1}]]]
  }
  if {[restitch_first_stage [lindex $order end]]} {
    error "scan_restitch: chain $index can only end on a synchronizer first stage"
  }
  if {[lsort $order] ne [lsort $flops]} {
    error "scan_restitch: chain $index lost flops in the new order"
  }

  # reconnect the chain, QN into the next SI
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set old_nets {}
  foreach inst $order {
    lappend old_nets {*}[restitch_connect [$inst findITerm SI] $previous]
    set previous [[$inst findITerm QN] getNet]
  }

  # move the scan_out gate beside the new last flop
  set gate [$block findInst "scan_out_gate_$index"]
  lappend old_nets {*}[restitch_connect [$gate findITerm A] $previous]
  lassign [[lindex $order end] getLocation] gate_x gate_y
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  set removed 0
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      incr removed [restitch_sweep $net]
    }
  }

  # check the new chain in the layout
  if {[restitch_trace $index] ne $order} {
    error "scan_restitch: chain $index does not trace as ordered"
  }
  lassign [restitch_links $order] length_after later_after beyond_after
  set totals [lmap total $totals value [list $length_before $later_before $beyond_before $length_after $later_after $beyond_after] {
    expr {$total + $value}
  }]
  puts [format "scan_restitch: chain %2d %-4s %5d flops, %3d leaves in %2d bands, %4d buffers removed,\
    links %6.0f to %6.0f um, into later leaves %4d to %3d, over the budget %4d to %3d" \
    $index $tree [llength $order] [llength $leaves] [llength $bands] $removed \
    $length_before $length_after $later_before $later_after $beyond_before $beyond_after]
  lappend description [list $index $tree [llength $order] $parity [lmap inst $order {restitch_name $inst}]]
}
lassign $totals length_before later_before beyond_before length_after later_after beyond_after
puts [format "scan_restitch: links %.0f um before, %.0f um after, %d into a later leaf before, %d after,\
  over the %.0f ps budget %d before, %d after" \
  $length_before $length_after $later_before $later_after $hold_budget $beyond_before $beyond_after]

# rewrite the chain description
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
puts "scan_restitch: $chain_count chains written to $chain_file"
estimate_parasitics -placement
