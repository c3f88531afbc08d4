# clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_path $::env(REPORTS_DIR)/4_clock_tree.rpt
set report [open $report_path w]

# Time the built trees with the helper that the mode constraints use
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Follow a tree down from its root net through buffers, and through clock
# gates where asked, returning each net that carries the clock upright, with
# its driving pin. Taps never come from below a gate.
proc tree_nets {root {through_gates 0}} {
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==output"]
    if {!$inverted && [llength $driver] == 1} {
      lappend found [list $net $driver]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {$through_gates && [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set next [[[$iterm getInst] findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue $next $inverted
        }
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        set output [[$iterm getInst] findITerm Y]
        set next [$output getNet]
        if {$next ne "NULL"} {
          lappend queue $next [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
        }
      }
    }
  }
  return $found
}

# Hang each SRAM clock pin on a buffer of its own, fed from a tree net that
# passes near the macro and arrives early enough that the pin leads the
# registers driving the SRAM by the margin below at the fast corner. The
# SRAM inputs then meet their 50 ps hold with little padding. A buffer
# stands beside its macro pin, since from beside the tree net the wire into
# the pin, which carries the pin's load, cost up to 28 ps at the fast
# corner. Only the four egress read pins hang on taps of their own, so few
# stubs load a tree net. Taps are not moved to earlier nets afterwards: that
# loaded the trunk and made the core tree 50 ps later.
set sram_lead 35.0
set free_lead 50.0
set lead_window 20.0
set tap_reach 40.0
set tap_buffer BUFx12f_ASAP7_75t_SL
set tap_delay 12.0


# Early arrival at the fast corner of a clock's registers, the second
# percentile, so that a few stray pins do not set it
proc register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    lappend arrivals [get_property $pin arrival_min_rise]
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {int(0.02 * [llength $arrivals])}]]
}

# Earliest arrival at the fast corner of the registers of a clock that drive
# an SRAM's data inputs, or of the clock's registers where none is found
proc driving_arrival {inst clock} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {![get_property [get_property $pin liberty_port] is_clock]} {
      lappend inputs $pin
    }
  }
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {![get_property $start is_register_clock]} {
      continue
    }
    if {$clock ni [lmap item [get_property $start clocks] {get_name $item}]} {
      continue
    }
    set arrival [get_property $start arrival_min_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    set earliest [register_arrival $clock]
  }
  return $earliest
}

# Tree nets above the leaves, each with its driver's arrival and the places
# of its loads
proc tap_candidates {root} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates {}
  foreach pair [tree_nets $root] {
    lassign $pair net driver
    set places {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set leaf 1
        break
      }
      set location [[$iterm getInst] getLocation]
      lappend places [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    }
    if {!$leaf && [llength $places]} {
      lappend candidates [list $net [get_property $driver arrival_min_rise] $places]
    }
  }
  return $candidates
}

# Latest net in the window with a load within reach of a point. Failing
# that, the latest net that is not too late within twice the reach, then the
# nearest net that is not too late, then the nearest net. Taking the nearest
# net at once put taps on the root and the second level, which clocked a few
# SRAMs over 70 ps early and loaded the trunk.
proc pick_tap {candidates latest earliest reach x y {fallback_allowed 1}} {
  set best ""
  set best_arrival -1e9
  set wide ""
  set wide_arrival -1e9
  set early ""
  set early_distance 1e12
  set fallback ""
  set fallback_distance 1e12
  foreach candidate $candidates {
    lassign $candidate net arrival places
    set distance 1e12
    foreach place $places {
      lassign $place px py
      set distance [expr {min($distance, abs($px - $x) + abs($py - $y))}]
    }
    if {$distance < $fallback_distance} {
      set fallback $net
      set fallback_distance $distance
    }
    if {$arrival > $latest} {
      continue
    }
    if {$arrival >= $earliest && $distance <= $reach && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
    if {$distance <= 2.0 * $reach && $arrival > $wide_arrival} {
      set wide $net
      set wide_arrival $arrival
    }
    if {$distance < $early_distance} {
      set early $net
      set early_distance $distance
    }
  }
  if {$best ne "" || !$fallback_allowed} {
    return $best
  }
  foreach choice [list $wide $early] {
    if {$choice ne ""} {
      return $choice
    }
  }
  return $fallback
}

# Place of the load of a net nearest to a point, in microns
proc nearest_load {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best [list $x $y]
  set best_distance 1e12
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set location [[$iterm getInst] getLocation]
    set load_x [expr {[lindex $location 0] / double($dbu)}]
    set load_y [expr {[lindex $location 1] / double($dbu)}]
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $load_x $load_y]
      set best_distance $distance
    }
  }
  return $best
}

# Hang the macro gates on early taps by groups of nearby gates, each group
# on one buffer beside its tap. A tap for each gate loaded the trunk and
# made the core tree 25 ps later, and a branch of repeaters from the root
# reached the far macros no earlier than the tree. The gate takes 18 ps into
# its pin at the fast corner (its Liberty), and the wire from the group
# buffer about 10 ps more. The lead check below times the pins themselves.
set group_buffer BUFx12f_ASAP7_75t_SL
set group_width 40.0
set group_height 60.0
set gate_delay 30.0
set gated_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst mterm root macro pin_name
  if {$inst ne $macro} {
    dict lappend gated_pins [$root getName] $entry
  }
}
proc place_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [$inst getLocation]
  return [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# Split entries into runs along one coordinate, each no longer than a span
proc split_runs {entries index span} {
  set sorted [lsort -real -index 0 [lmap entry $entries {list [lindex [place_of [lindex $entry 0]] $index] $entry}]]
  set runs {}
  set run {}
  set start ""
  foreach item $sorted {
    lassign $item place entry
    if {$start ne "" && $place - $start > $span} {
      lappend runs $run
      set run {}
      set start ""
    }
    if {$start eq ""} {
      set start $place
    }
    lappend run $entry
  }
  lappend runs $run
  return $runs
}

set candidates_of {}
set taps {}
dict for {root_name entries} $gated_pins {
  set root [$block findNet $root_name]
  set clock [dict get $::root_buffers_by_net $root_name]
  dict set candidates_of $root_name [tap_candidates $root]
  set groups {}
  foreach column [split_runs $entries 0 $group_width] {
    lappend groups {*}[split_runs $column 1 $group_height]
  }
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    set driving ""
    set loads {}
    foreach entry $group {
      lassign $entry inst mterm root macro pin_name
      lassign [place_of $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set arrival [driving_arrival $macro $clock]
      if {$driving eq "" || $arrival < $driving} {
        set driving $arrival
      }
      lappend loads "[$inst getName]/[$mterm getName]"
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set latest [expr {$driving - $sram_lead - $tap_delay - $gate_delay}]
    set tap [pick_tap [dict get $candidates_of $root_name] $latest [expr {$latest - $lead_window}] $tap_reach $x $y]
    foreach entry $group {
      lassign $entry inst mterm
      [$inst findITerm [$mterm getName]] connect $tap
    }
    set buffer [insert_buffer -buffer_cell $group_buffer -load_pins [get_pins $loads] -location [nearest_load $tap $x $y] \
      -buffer_name sram_gate_tap -net_name sram_gate_clock]
    set input [[$block findInst [get_full_name $buffer]] findITerm A]
    foreach entry $group {
      lassign $entry inst mterm root macro pin_name
      dict set taps $pin_name [list $clock [driving_arrival $macro $clock] $input $root_name $x $y]
    }
  }
  puts "cts: [llength $entries] macro gates of $clock on [llength $groups] early taps"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst mterm root macro pin_name
  if {$inst ne $macro} {
    continue
  }
  set root_name [$root getName]
  set clock [dict get $::root_buffers_by_net $root_name]
  if {![dict exists $candidates_of $root_name]} {
    dict set candidates_of $root_name [tap_candidates $root]
  }
  set tapped_pin "[$inst getName]/[$mterm getName]"
  set driving [driving_arrival $macro $clock]
  set iterm [$inst findITerm [$mterm getName]]
  set pin_box [[$macro findITerm [lindex [split $pin_name /] end]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set latest [expr {$driving - $free_lead - $tap_delay}]
  set tap [pick_tap [dict get $candidates_of $root_name] $latest [expr {$latest - $lead_window}] $tap_reach $x $y]
  set tap_place [list [expr {$x < ([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0 / $dbu ? $x - 3.0 : $x + 1.0}] $y]
  $iterm connect $tap
  set buffer [insert_buffer -buffer_cell $tap_buffer -load_pins [get_pins $tapped_pin] -location $tap_place \
    -buffer_name sram_clock_tap -net_name sram_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  dict set taps $pin_name [list $clock $driving $input $root_name $x $y]
}
estimate_parasitics -placement

# Give the taps of each tree net a driver of their own on the input of the
# net's tree buffer. Three group buffers and their stubs on a BUFx8 of the
# core trunk took the slew there to 130 ps and made every register below
# that net later. A stronger tree buffer in its place made its branch later
# by its larger input. The driver stands beside the tree buffer, not amid
# the taps: placed amid them, its stubs of 20 to 60 um on the core trunk took
# the slew under the second level to 69 ps and made the whole core tree
# later at the slow corner.
set tap_driver BUFx12f_ASAP7_75t_SL
set tap_inputs {}
dict for {pin_name tap} $taps {
  set input [lindex $tap 2]
  set net_name [[$input getNet] getName]
  if {![dict exists $tap_inputs $net_name] || $input ni [dict get $tap_inputs $net_name]} {
    dict lappend tap_inputs $net_name $input
  }
}
set cloned 0
dict for {net_name inputs} $tap_inputs {
  set net [$block findNet $net_name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set copy [odb::dbInst_create $block [[ord::get_db] findMaster $tap_driver] "[$driver getName]_tap_driver"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "[$driver getName]_taps"]
  [$copy findITerm Y] connect $copy_net
  foreach input $inputs {
    $input disconnect
    $input connect $copy_net
  }
  $copy setLocation {*}[$driver getLocation]
  $copy setPlacementStatus PLACED
  incr cloned
}
estimate_parasitics -placement
puts "cts: $cloned tree nets gave their taps to a driver of their own"

puts $report ""
puts $report [format "%-52s %-9s %10s %10s %7s" "SRAM clock pin" clock "registers" "pin" lead]
dict for {pin_name tap} $taps {
  lassign $tap clock driving
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  puts $report [format "%-52s %-9s %10.1f %10.1f %7.1f" $pin_name $clock $driving $arrival [expr {$driving - $arrival}]]
}
puts $report "arrivals in ps, earliest at the fast corner; registers: the earliest of those driving the SRAM"

# Balance the smaller trees to the core tree after their muxes, with buffers
# at the mux outputs. Paths between trees are then timed almost without skew
# in shift, where one clock feeds every tree, and on the 1:4 core-fab paths.
# The balance is taken after the SRAM taps, whose load made the core tree 15
# to 35 ps later, and on the mean of the two corners. Balanced at the fast
# corner alone, where those paths need hold, the cpri tree came out 15 ps
# ahead of the core tree at the slow corner, and its SRAM read pins with it,
# which in shift took them beyond the 80 ps skew to the latest core register.
set tree_buffer BUFx4_ASAP7_75t_SL
proc corner_mean {clock} {
  return [expr {([mean_clock_arrival $clock fast] + [mean_clock_arrival $clock slow]) / 2.0}]
}

# Delay of one balance buffer, 11 ps at the fast corner and 18 ps at the
# slow one, which sets the first step. Taken as zero, a 3 ps gap got a buffer
# and left the mac tree 8.5 ps behind the core tree, which every scan-mode
# input path then padded for.
set tree_step 14.5
set core_mean [corner_mean core_clk]
puts $report [format "core_clk mean arrival %.1f ps over both corners before balancing" $core_mean]
foreach clock {fab_clk mac_clk cpri_clk} {
  set root [tree_root $clock]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set location [[$driver getInst] getLocation]
  set place [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
  set mean [corner_mean $clock]
  set before $mean
  set step $tree_step
  set added 0
  while {$added < 16} {
    set gap [expr {$core_mean - $mean}]
    if {$gap < $step / 2.0} {
      break
    }
    insert_buffer -net [$root getName] -buffer_cell $tree_buffer -location $place \
      -buffer_name ${clock}_balance -net_name ${clock}_balanced
    incr added
    estimate_parasitics -placement
    set now [corner_mean $clock]
    set step [expr {$now - $mean}]
    set mean $now
  }
  puts $report [format "%s mean arrival %.1f ps before, %.1f ps after %d balance buffers" $clock $before $mean $added]
}

# both modes behind the tree
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_restitch.tcl]

# Put a buffer between every switching data port and the logic behind it,
# where scan stitching left none
set port_buffers {}
foreach port [get_ports -quiet {scan_in* scan_out*}] {
  set net [$block findNet [get_name $port]]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    lappend port_buffers [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -buffer_name port_buffer -net_name port]
  }
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
puts "cts: [llength $port_buffers] port buffers added"
estimate_parasitics -placement

# Keep the trees as built and balanced. Repair would otherwise trade their
# skew for setup slack, and insertion with it.
set tree_cells {}
foreach clock {core_clk fab_clk mac_clk cpri_clk} {
  foreach pair [tree_nets [tree_root $clock] 1] {
    lappend tree_cells [get_cells -of_objects [lindex $pair 1]]
  }
}
set_dont_touch $tree_cells
puts "cts: [llength $tree_cells] tree cells kept"

# setup and hold repair at both corners in both modes
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trees and slack after repair
puts $report ""
foreach clock {core_clk fab_clk mac_clk cpri_clk} {
  puts $report [format "%-9s mean arrival %.1f ps slow, %.1f ps fast" $clock \
    [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}
close $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene >> $report_path
}
report_clock_skew >> $report_path
report_clock_skew -hold >> $report_path
report_worst_slack -max >> $report_path
report_worst_slack -min >> $report_path
report_tns >> $report_path
puts "cts: [exec head -40 $report_path]"
