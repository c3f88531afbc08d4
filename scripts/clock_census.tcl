# Macro leads and gated scan links

set mode $::env(CENSUS_MODE)
set out_dir $::env(CENSUS_DIR)
set lead_limit 22.0
set reach 40.0

proc fail {message} {
  puts "clock_census: $message"
  puts "clock_census: $::mode FAIL"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

proc say {message} {
  puts "clock_census: $message"
}

# read the layout
set layout $::env(CENSUS_LAYOUT)
require_file $layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CENSUS_LEFS) {
    require_file $lef
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
say "$mode, layout $layout"

# read the fast corner's libraries
foreach lib $::env(CENSUS_LIBS) {
  require_file $lib
  read_liberty $lib
}

# read the mode's constraints behind a built tree, then the parasitics
set ::clock_tree_built 1
require_file $::env(CENSUS_SDC)
read_sdc $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]
require_file $::env(CENSUS_SPEF)
read_spef $::env(CENSUS_SPEF)
say "parasitics from $::env(CENSUS_SPEF)"

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc sta_pin {inst pin} {
  return [get_pins -quiet "[$inst getName]/$pin"]
}

proc early {pin} {
  set arrival [get_property $pin arrival_min_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|CKINV|INV)} [[$inst getMaster] getName]]
}

proc is_hold_cell {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

# Clock gate above a clock net, through repeaters only
array set gate_cache {}
proc gate_of {net} {
  set name [$net getName]
  if {[info exists ::gate_cache($name)]} {
    return $::gate_cache($name)
  }
  set gate ""
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
      break
    }
    if {![is_repeater $inst]} {
      break
    }
    set current [input_net $inst]
    if {$current eq ""} {
      break
    }
  }
  set ::gate_cache($name) $gate
  return $gate
}

# Chain flops in scan order
set chain_path $::env(CENSUS_CHAINS)
require_file $chain_path
set chains {}
set members {}
set stream [open $chain_path]
while {[gets $stream line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> index tree length]} {
    if {[llength $members]} {
      lappend chains $members
    }
    set members {}
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match #* $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "chain flop $name is not in the layout"
  }
  lappend members $inst
}
close $stream
if {[llength $members]} {
  lappend chains $members
}
set flop_count [tcl::mathop::+ 0 {*}[lmap chain $chains {llength $chain}]]
if {$flop_count == 0} {
  fail "$chain_path lists no chain flops"
}
say "[llength $chains] chains, $flop_count flops from $chain_path"

# Early clock arrivals of the chain flops
array set arrival_of {}
foreach chain $chains {
  foreach inst $chain {
    set pin [sta_pin $inst CLK]
    if {$pin eq ""} {
      fail "[plain [$inst getName]] has no CLK pin in the timing graph"
    }
    set arrival_of($inst) [early $pin]
  }
}

# In shift, keep the arrivals for the functional session and stop there.
if {$mode eq "shift"} {
  set path [file join $out_dir shift_arrivals.txt]
  set out [open $path.new w]
  puts $out "# flop and its early clock arrival at the fast corner in shift (ps)"
  foreach chain $chains {
    foreach inst $chain {
      puts $out [format "%s %.2f" [plain [$inst getName]] $arrival_of($inst)]
    }
  }
  close $out
  file rename -force $path.new $path
  say "wrote $flop_count shift arrivals to $path"
  say "$mode PASS"
  exit 0
}

# read the arrivals in shift
set shift_path $::env(CENSUS_SHIFT_ARRIVALS)
require_file $shift_path
array set shift_arrival {}
set stream [open $shift_path]
while {[gets $stream line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  lassign $line name arrival
  set shift_arrival($name) $arrival
}
close $stream
if {[array size shift_arrival] != $flop_count} {
  fail "$shift_path has [array size shift_arrival] flops, the chains $flop_count"
}

# Every register with its place, leaf net and early arrival
set registers {}
array set leaf_of {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set leaf_of($inst) $net
  set clock_pin_of($inst) $pin
  lappend registers [list $inst [place_of $inst] $net [early $pin] $clocks]
}
say "[llength $registers] registers timed"

# Tree nets above the leaves for each tree root, as the early taps see them
array set candidates_of {}
proc tree_root {net} {
  set levels 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} {
      return [list $net $levels]
    }
    set net [input_net [$driver getInst]]
    incr levels
  }
  return [list $net $levels]
}

proc tap_candidates {root} {
  set name [$root getName]
  if {[info exists ::candidates_of($name)]} {
    return $::candidates_of($name)
  }
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set places {}
    set leaf 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        set leaf 1
      }
      lappend places [place_of $inst]
      if {[is_repeater $inst]} {
        set output [driver_of_inst $inst]
        if {$output ne ""} {
          lappend next $output [expr {[regexp INV [$master getName]] ? !$inverted : $inverted}]
        }
      }
    }
    set driver [driver_of $net]
    if {!$leaf && !$inverted && $driver ne "" && [llength $places]} {
      set pin [sta_pin [$driver getInst] [[$driver getMTerm] getName]]
      lappend found [list $net [early $pin] $places]
    }
    lappend queue {*}$next
  }
  set ::candidates_of($name) $found
  return $found
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Nearby tree nets: the earliest and the latest within reach of a point
proc nearby_taps {root point} {
  set earliest ""
  set latest ""
  foreach candidate [tap_candidates $root] {
    lassign $candidate net arrival places
    set near 0
    foreach place $places {
      if {[distance $place $point] <= $::reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $net $arrival]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list $net $arrival]
    }
  }
  return [list $earliest $latest]
}

# Earliest leaf within reach of a point, among one clock's registers
proc nearby_leaf {clock point} {
  set best ""
  set arrivals {}
  foreach register $::registers {
    lassign $register inst place net arrival clocks
    if {$clock ni $clocks || [distance $place $point] > $::reach} {
      continue
    }
    lappend arrivals $arrival
    if {$best eq "" || $arrival < [lindex $best 1]} {
      set best [list $net $arrival]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list $best [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
}

# Arrival of a pin given as inst and terminal
proc arrival_at {iterm} {
  return [early [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
}

# Trace each macro clock pin back to its tap
set macro_rows {}
set macro_total 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set clock_pins {}
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend clock_pins $pin
    } else {
      lappend inputs $pin
    }
  }
  foreach clock_pin $clock_pins {
    incr macro_total
    set pin_name [lindex [split [get_full_name $clock_pin] /] end]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set pin_arrival [early $clock_pin]

    # earliest register that drives the macro on this clock
    set driver ""
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      if {$clock ni [lmap item [get_property $start clocks] {get_name $item}]} {
        continue
      }
      set arrival [early $start]
      if {$driver eq "" || $arrival < [lindex $driver 1]} {
        set driver [list $start $arrival]
      }
    }
    if {$driver eq ""} {
      fail "no register on $clock drives [get_full_name $clock_pin]"
    }
    lassign $driver driver_pin driver_arrival
    set lead [expr {$driver_arrival - $pin_arrival}]

    # gate and tap buffer ahead of the pin
    set iterm [$inst findITerm $pin_name]
    set pin_net [$iterm getNet]
    set pin_driver [driver_of $pin_net]
    set wire_in [expr {$pin_arrival - [arrival_at $pin_driver]}]
    set gate_inst [$pin_driver getInst]
    set gate "-"
    set gate_delay ""
    set wire_to_gate ""
    set tap_iterm $pin_driver
    if {[string match ICG* [[$gate_inst getMaster] getName]]} {
      set gate_clock [$gate_inst findITerm CLK]
      set gate_delay [expr {[arrival_at $pin_driver] - [arrival_at $gate_clock]}]
      set gate [plain [$gate_inst getName]]
      set tap_iterm [driver_of [$gate_clock getNet]]
      set wire_to_gate [expr {[arrival_at $gate_clock] - [arrival_at $tap_iterm]}]
    }
    set tap_inst [$tap_iterm getInst]
    if {![regexp {^sram_(clock|gate)_tap} [$tap_inst getName]]} {
      fail "[get_full_name $clock_pin] hangs on [plain [$tap_inst getName]], no tap buffer"
    }
    set tap_input [$tap_inst findITerm A]
    set tap_net [$tap_input getNet]
    set tap_arrival [arrival_at $tap_input]
    set net_arrival [arrival_at [driver_of $tap_net]]
    set tap_slew [get_property [sta_pin $tap_inst A] slew_min_rise]
    set tap_delay [expr {[arrival_at $tap_iterm] - $tap_arrival}]
    lassign [tree_root $tap_net] root levels

    # places: the pin, the tap buffer, the driving register
    set box [$iterm getBBox]
    set pin_place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set tap_distance [distance [place_of $tap_inst] $pin_place]
    set driver_inst [$block findInst [get_full_name [get_cells -of_objects $driver_pin]]]
    set driver_place [place_of $driver_inst]
    lassign [nearby_taps $root $pin_place] earliest_tap latest_tap
    lassign [nearby_leaf $clock $driver_place] early_leaf median_near

    lappend macro_rows [dict create pin [plain [get_full_name $clock_pin]] clock $clock \
      tap [plain [$tap_net getName]] tap_arrival $tap_arrival net_arrival $net_arrival tap_slew $tap_slew \
      tap_loads [llength [$tap_net getITerms]] levels $levels \
      tap_buffer [plain [$tap_inst getName]] tap_delay $tap_delay \
      gate $gate gate_delay $gate_delay wire_to_gate $wire_to_gate wire_in $wire_in \
      pin_arrival $pin_arrival lead $lead tap_distance $tap_distance \
      driver [plain [get_full_name [get_cells -of_objects $driver_pin]]] driver_arrival $driver_arrival \
      driver_leaf [plain [$leaf_of($driver_inst) getName]] \
      earliest_tap $earliest_tap latest_tap $latest_tap early_leaf $early_leaf median_near $median_near]
  }
}
set short_rows {}
set passing_rows {}
foreach item [lsort -real -index 1 [lmap row $macro_rows {list $row [dict get $row lead]}]] {
  lassign $item row lead
  if {$lead < $lead_limit} {
    lappend short_rows $row
  } else {
    lappend passing_rows $row
  }
}
say "$macro_total macro clock pins, [llength $short_rows] under the $lead_limit ps lead"
if {![llength $macro_rows]} {
  fail "no macro clock pin was timed"
}

# write the macro table
proc pair_text {pair} {
  if {$pair eq ""} {
    return "none"
  }
  return [format "%s (%.1f)" [plain [[lindex $pair 0] getName]] [lindex $pair 1]]
}

proc value {number} {
  return [expr {$number eq "" ? "-" : [format %.1f $number]}]
}

file mkdir $out_dir
set macro_path [file join $out_dir macro_leads.txt]
set out [open $macro_path.new w]
puts $out "Macro clock pins under the $lead_limit ps lead, func at the fast corner"
puts $out "Layout $layout, parasitics $::env(CENSUS_SPEF)"
puts $out "Early rising arrivals and delays in ps. The lead is the earliest driving register less the pin."
puts $out ""
puts $out [format "%-50s %6s %5s %6s %5s %5s %5s %5s %6s %7s %6s" "macro clock pin" "tree" "wire" "tap" "buf" "wire" "gate" "wire" "pin" "driver" "lead"]
foreach row $short_rows {
  dict with row {
    puts $out [format "%-50s %6.1f %5.1f %6.1f %5.1f %5s %5s %5.1f %6.1f %7.1f %6.1f" $pin $net_arrival \
      [expr {$tap_arrival - $net_arrival}] $tap_arrival $tap_delay [value $wire_to_gate] [value $gate_delay] \
      $wire_in $pin_arrival $driver_arrival $lead]
  }
}
puts $out ""
puts $out "tree: the tap net at its driver, wire: along the tap net, tap: the tap buffer input,"
puts $out "buf: the tap buffer, wire: to the gate, gate: the clock gate, wire: into the pin,"
puts $out "driver: the earliest register that drives the macro on that clock"
puts $out ""
foreach row $short_rows {
  dict with row {
    puts $out "$pin ($clock)"
    puts $out [format "  tap net          %s, %d levels below the tree root, %d pins, slew %.1f at the tap buffer" \
      $tap $levels $tap_loads $tap_slew]
    puts $out [format "  tap buffer       %s, %.1f um from the pin" $tap_buffer $tap_distance]
    puts $out [format "  gate             %s" $gate]
    puts $out [format "  earliest driver  %s on %s" $driver $driver_leaf]
    puts $out [format "  tree nets within %.0f um of the pin: earliest %s, latest %s" $reach \
      [pair_text $earliest_tap] [pair_text $latest_tap]]
    puts $out [format "  registers within %.0f um of the driver: earliest leaf %s, median %.1f" $reach \
      [pair_text $early_leaf] $median_near]
  }
}
puts $out ""
puts $out "Macro clock pins at or over the lead, for comparison"
puts $out ""
puts $out [format "%-50s %-24s %6s %6s %6s %7s %6s %8s" "macro clock pin" "tap net" "tree" "tap" "pin" "driver" "lead" "tap (um)"]
foreach row $passing_rows {
  dict with row {
    puts $out [format "%-50s %-24s %6.1f %6.1f %6.1f %7.1f %6.1f %8.1f" $pin $tap $net_arrival $tap_arrival \
      $pin_arrival $driver_arrival $lead $tap_distance]
  }
}
close $out
file rename -force $macro_path.new $macro_path
say "wrote [llength $short_rows] macro pins under the lead to $macro_path"

# Hold cells and their area
array set hold_area {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    set hold_area($inst) [cell_area $inst]
  }
}
if {![array size hold_area]} {
  fail "$layout has no hold cells"
}
say "[array size hold_area] hold cells"

# Tree nets above a leaf, up through repeaters and clock gates, with the
# early arrival at each net's driver
array set ancestors_cache {}
proc ancestors {net} {
  set name [$net getName]
  if {[info exists ::ancestors_cache($name)]} {
    return $::ancestors_cache($name)
  }
  set found {}
  set current $net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend found [list [$current getName] [early [sta_pin $inst [[$driver getMTerm] getName]]]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set current [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set current [input_net $inst]
    } else {
      break
    }
    if {$current eq "" || $current eq "NULL"} {
      break
    }
  }
  set ::ancestors_cache($name) $found
  return $found
}

# Clock path that two registers do not share, in ps from the common net
proc unshared {from to} {
  set upper [ancestors $::leaf_of($to)]
  set names [lmap item $upper {lindex $item 0}]
  foreach item [ancestors $::leaf_of($from)] {
    lassign $item name arrival
    if {$name in $names} {
      return [expr {[early $::clock_pin_of($from)] - $arrival}]
    }
  }
  return [early $::clock_pin_of($from)]
}

# Class of a path by the leaves at its two ends
proc path_class {from to} {
  set from_leaf $::leaf_of($from)
  set to_leaf $::leaf_of($to)
  set from_gated [expr {[gate_of $from_leaf] ne ""}]
  set to_gated [expr {[gate_of $to_leaf] ne ""}]
  if {$to_gated && $from_leaf eq $to_leaf} {
    return "within one gated leaf"
  }
  if {$to_gated && !$from_gated} {
    return "free register into a gated leaf"
  }
  if {$to_gated} {
    return "another gated leaf into a gated leaf"
  }
  if {$from_gated} {
    set from_arrival [early $::clock_pin_of($from)]
    set to_arrival [early $::clock_pin_of($to)]
    return [expr {$to_arrival > $from_arrival ? "gated leaf into a later free leaf" : "gated leaf into an earlier free leaf"}]
  }
  return [expr {$from_leaf eq $to_leaf ? "within one free leaf" : "free register into another free leaf"}]
}
set classes {
  "free register into a gated leaf"
  "another gated leaf into a gated leaf"
  "within one gated leaf"
  "gated leaf into a later free leaf"
  "gated leaf into an earlier free leaf"
  "free register into another free leaf"
  "within one free leaf"
}
set gated_classes [lrange $classes 0 4]

# Follow each scan link back from SI to the QN of the flop before it
array set cell_class {}
array set link_count {}
array set link_padded {}
array set link_cells {}
array set link_area {}
array set link_arrivals {}
foreach class $classes {
  set link_count($class) 0
  set link_padded($class) 0
  set link_cells($class) 0
  set link_area($class) 0.0
  set link_arrivals($class) {}
}
set link_total 0
foreach chain $chains {
  set previous ""
  foreach inst $chain {
    if {$previous eq ""} {
      set previous $inst
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set cells {}
    set reached 0
    for {set depth 0} {$depth < 256 && $net ne "NULL" && $net ne ""} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set driver_inst [$driver getInst]
      if {$driver_inst eq $previous && [[$driver getMTerm] getName] eq "QN"} {
        set reached 1
        break
      }
      if {![is_repeater $driver_inst]} {
        break
      }
      if {[is_hold_cell $driver_inst]} {
        lappend cells $driver_inst
      }
      set net [input_net $driver_inst]
    }
    if {!$reached} {
      fail "the scan link from [plain [$previous getName]] to [plain [$inst getName]] is not in the layout"
    }
    set class [path_class $previous $inst]
    incr link_total
    incr link_count($class)
    if {[llength $cells]} {
      incr link_padded($class)
    }
    foreach cell $cells {
      if {![info exists cell_class($cell)]} {
        set cell_class($cell) "scan link, $class"
        incr link_cells($class)
        set link_area($class) [expr {$link_area($class) + $hold_area($cell)}]
      }
    }
    set previous_name [plain [$previous getName]]
    set name [plain [$inst getName]]
    lappend link_arrivals($class) [list $arrival_of($previous) $arrival_of($inst) \
      $shift_arrival($previous_name) $shift_arrival($name) [unshared $previous $inst]]
    set previous $inst
  }
}
say "$link_total scan links followed, [array size cell_class] hold cells on them"
if {!$link_total} {
  fail "no scan links followed"
}

# Endpoints behind each remaining hold cell, through repeaters only
proc endpoints_of {cell} {
  set found {}
  set queue [list $cell]
  set seen [dict create $cell 1]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set net [driver_of_inst $current]
    if {$net eq ""} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        if {![dict exists $seen $load]} {
          dict set seen $load 1
          lappend queue $load
        }
      } else {
        lappend found [list $load [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

array set endpoint_cells {}
set other_cells 0
foreach cell [array names hold_area] {
  if {[info exists cell_class($cell)]} {
    continue
  }
  set ends {}
  foreach end [endpoints_of $cell] {
    lassign $end inst pin
    if {[info exists leaf_of($inst)] && $pin ni {SI SE CLK}} {
      lappend ends $end
    }
  }
  if {![llength $ends]} {
    set cell_class($cell) "functional, not at a register"
    incr other_cells
    continue
  }
  foreach end $ends {
    lappend endpoint_cells($end) $cell
  }
}
say "[array size endpoint_cells] register endpoints behind the other hold cells"

# Worst hold path into each such endpoint
array set path_count {}
array set path_cells {}
array set path_area {}
array set path_arrivals {}
set path_classes [concat $classes [list "from a port or macro" "untimed in func"]]
foreach class $path_classes {
  set path_count($class) 0
  set path_cells($class) 0
  set path_area($class) 0.0
  set path_arrivals($class) {}
}
set ranked {}
foreach end [array names endpoint_cells] {
  lassign $end inst pin
  set path [lindex [find_timing_paths -to [sta_pin $inst $pin] -path_delay min -group_path_count 1] 0]
  set class "from a port or macro"
  set start_inst ""
  if {$path eq ""} {
    set class "untimed in func"
  } elseif {![get_property [get_property $path startpoint] is_port]} {
    set start [get_property $path startpoint]
    set start_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {[info exists leaf_of($start_inst)]} {
      set class [path_class $start_inst $inst]
    } else {
      set start_inst ""
    }
  }
  lappend ranked [list [lsearch -exact $path_classes $class] $end $class $start_inst]
}

# Give each hold cell the first class among its endpoints
foreach item [lsort -integer -index 0 $ranked] {
  lassign $item rank end class start_inst
  lassign $end inst pin
  incr path_count($class)
  if {$start_inst ne ""} {
    lappend path_arrivals($class) [list [early $clock_pin_of($start_inst)] [early $clock_pin_of($inst)]]
  }
  foreach cell $endpoint_cells($end) {
    if {![info exists cell_class($cell)]} {
      set cell_class($cell) "functional, $class"
      incr path_cells($class)
      set path_area($class) [expr {$path_area($class) + $hold_area($cell)}]
    }
  }
}

# Hold cells that the hold report puts at gated groups
set report_path $::env(CENSUS_HOLD_CELLS)
require_file $report_path
array set reported {}
set stream [open $report_path]
gets $stream header
if {![string match "cell,master,area_um2,cause,*" $header]} {
  fail "$report_path has no hold cell header"
}
while {[gets $stream line] >= 0} {
  lassign [split $line ,] cell master area cause reason
  if {$cause eq "gated groups"} {
    set reported($cell) [list $area $reason]
  }
}
close $stream
if {![array size reported]} {
  fail "$report_path lists no cell at gated groups"
}

proc stats {values} {
  if {![llength $values]} {
    return [format "%6s %6s %6s" - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) + 0.0}]
  if {abs($mean) < 0.05} {
    set mean 0.0
  }
  return [format "%6.1f %6.1f %6.1f" $mean [lindex $sorted 0] [lindex $sorted end]]
}

proc column {rows index} {
  return [lmap row $rows {lindex $row $index}]
}

proc skews {rows first second} {
  return [lmap row $rows {expr {[lindex $row $second] - [lindex $row $first]}}]
}

# write the gated link table
set link_path [file join $out_dir gated_links.txt]
set out [open $link_path.new w]
puts $out "Hold cells at gated groups, by the leaves at the two ends of each path"
puts $out "Layout $layout, parasitics $::env(CENSUS_SPEF), chains $chain_path"
puts $out "A leaf is the net on a register's CLK pin, gated when a clock gate drives it through repeaters."
puts $out "Early rising clock arrivals in ps at the fast corner, as mean, smallest and largest."
puts $out "Skew is the capture arrival less the launch arrival of each path. Unshared is the launch"
puts $out "clock path below the last tree net common to both ends, where the derates are not credited back."
puts $out ""
puts $out "Scan links (QN of one chain flop to SI of the next)"
puts $out ""
puts $out [format "%-38s %6s %6s %6s %7s  %-20s  %-20s  %-20s  %-13s  %s" class links padded cells "um2" \
  "func launch" "func capture" "func skew" "unshared" "shift - func"]
puts $out [format "%-38s %6s %6s %6s %7s  %-20s  %-20s  %-20s  %-13s  %s" "" "" "" "" "" \
  "  mean    min    max" "  mean    min    max" "  mean    min    max" "  mean    max" "skew, largest"]
foreach class $classes {
  set rows $link_arrivals($class)
  set unshared_text [format "%6s %6s" - -]
  set shift_text "-"
  if {[llength $rows]} {
    lassign [stats [column $rows 4]] mean low high
    set unshared_text [format "%6.1f %6.1f" $mean $high]
    set change 0.0
    foreach row $rows {
      set difference [expr {([lindex $row 3] - [lindex $row 2]) - ([lindex $row 1] - [lindex $row 0])}]
      set change [expr {max($change, abs($difference))}]
    }
    set shift_text [format "%.1f" $change]
  }
  puts $out [format "%-38s %6d %6d %6d %7.2f  %s  %s  %s  %s  %12s" $class $link_count($class) $link_padded($class) \
    $link_cells($class) $link_area($class) [stats [column $rows 0]] [stats [column $rows 1]] \
    [stats [skews $rows 0 1]] $unshared_text $shift_text]
}
puts $out ""
puts $out "Functional paths with hold cells (worst hold path into each padded register input)"
puts $out ""
puts $out [format "%-38s %6s %6s %7s  %-20s  %-20s  %-20s" class paths cells "um2" "func launch" "func capture" "func skew"]
foreach class $path_classes {
  set rows $path_arrivals($class)
  puts $out [format "%-38s %6d %6d %7.2f  %s  %s  %s" $class $path_count($class) $path_cells($class) \
    $path_area($class) [stats [column $rows 0]] [stats [column $rows 1]] [stats [skews $rows 0 1]]]
}
puts $out [format "%-38s %6s %6d" "not at a register" "" $other_cells]

# totals against the hold report
set explained_cells 0
set explained_area 0.0
set matched_cells 0
set matched_area 0.0
foreach {cell class} [array get cell_class] {
  set gated 0
  foreach name $gated_classes {
    if {[string match "*, $name" $class]} {
      set gated 1
    }
  }
  if {!$gated} {
    continue
  }
  incr explained_cells
  set explained_area [expr {$explained_area + $hold_area($cell)}]
  if {[info exists reported([plain [$cell getName]])]} {
    incr matched_cells
    set matched_area [expr {$matched_area + $hold_area($cell)}]
  }
}
set reported_area 0.0
foreach {cell entry} [array get reported] {
  set reported_area [expr {$reported_area + [lindex $entry 0]}]
}
puts $out ""
puts $out [format "Classes with a gated leaf at either end: %d hold cells, %.2f um2" $explained_cells $explained_area]
puts $out [format "Hold report at gated groups: %d cells, %.2f um2 (%s)" [array size reported] $reported_area $report_path]
puts $out [format "Of those, in the classes above: %d cells, %.2f um2 (%.1f%%)" $matched_cells $matched_area \
  [expr {100.0 * $matched_area / $reported_area}]]
close $out
file rename -force $link_path.new $link_path
say [format "wrote the gated link table to %s, %.2f of %.2f um2 at gated groups explained" $link_path $matched_area $reported_area]
say "$mode PASS"
