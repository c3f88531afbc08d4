# Clock skew and insertion delay

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set skew_limit 80.0
set insertion_limit 350.0
set macro_lead_limit 22.0
set functional_clocks {core_clk fab_clk mac_clk cpri_clk}

proc fail {message} {
  puts "check_clocks: $message"
  puts "check_clocks: $::mode $::corner FAIL"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# read the layout
set layout $::env(CLOCK_LAYOUT)
require_file $layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef $::env(CLOCK_LEFS) {
    require_file $lef
    read_lef $lef
  }
  read_def $layout
}
puts "check_clocks: $mode at $corner, layout $layout"

# read the corner's libraries
foreach lib $::env(CLOCK_LIBS) {
  require_file $lib
  read_liberty $lib
}

# read the mode's constraints behind a built tree
set ::clock_tree_built 1
require_file $::env(CLOCK_SDC)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Extract once, write the SPEF and stop. The four sessions read it.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SPEF_OUT)]} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail "$layout has no routed wires to extract"
  }
  puts "check_clocks: extracting $routed routed nets"
  extract_parasitics -ext_model_file $::env(CLOCK_RULES)
  write_spef $::env(CLOCK_SPEF_OUT)
  puts "check_clocks: wrote $::env(CLOCK_SPEF_OUT)"
  exit 0
}

# load parasitics
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics eq "estimate"} {
  # Placement estimates are for trees that are not yet routed. The verdict
  # says so, and no sign-off run takes this branch.
  source $::env(CLOCK_RC_SCRIPT)
  estimate_parasitics -placement
  set parasitics_note "placement estimate"
} else {
  require_file $parasitics
  read_spef $parasitics
  set parasitics_note "SPEF $parasitics"
}
puts "check_clocks: parasitics from $parasitics_note"

# Follow a clock net up to the cell that a functional clock port feeds. That
# cell is the root of one tree in either mode.
array set tree_of_net {}
proc port_on_net {net} {
  foreach port [get_ports -quiet -of_objects $net] {
    return [get_name $port]
  }
  return ""
}

proc tree_of {net} {
  global tree_of_net functional_clocks
  set visited {}
  set tree ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [get_full_name $net]
    if {[info exists tree_of_net($name)]} {
      set tree $tree_of_net($name)
      break
    }
    lappend visited $name
    set port [port_on_net $net]
    if {$port ne ""} {
      set tree $port
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
    set next ""
    foreach input $inputs {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net eq ""} {
        continue
      }
      set port [port_on_net $input_net]
      if {[lsearch -exact $functional_clocks $port] >= 0} {
        set tree $port
        break
      }
    }
    if {$tree ne ""} {
      break
    }
    foreach preferred {CLK A A1} {
      foreach input $inputs {
        if {[get_property $input lib_pin_name] eq $preferred} {
          set next [get_nets -quiet -of_objects $input]
          break
        }
      }
      if {$next ne ""} {
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$tree eq ""} {
    set tree "unknown"
  }
  foreach name $visited {
    set tree_of_net($name) $tree
  }
  return $tree
}

# Gather register and macro clock pins. The timer counts a macro's clock pin
# as a register's, so macros are taken out of the register list first.
set macro_masters {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set leaves {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![dict exists $macro_masters [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend leaves [list $pin register]
  }
}
set macro_count 0
foreach inst $macros {
  incr macro_count
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
    if {[get_property $pin is_clock]} {
      lappend leaves [list $pin macro]
    }
  }
}
puts "check_clocks: [llength $leaves] clock pins, $macro_count macros"
if {[llength $leaves] == 0} {
  fail "no register clock pins found"
}

# Latest rising arrival at each pin, with the SDC's late derate. Every pin of
# a domain carries the same derate, so the spread is at most 5% wide.
array set earliest {}
array set latest {}
array set count {}
array set insertion {}
set unclocked {}
foreach leaf $leaves {
  lassign $leaf pin kind
  set net [get_nets -quiet -of_objects $pin]
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {$net eq "" || [llength $clocks] == 0 || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set tree [tree_of $net]
  foreach clock $clocks {
    set domain [get_name $clock]
    set source [lindex [get_property $clock sources] 0]
    set port_arrival [get_property $source arrival_max_rise]
    foreach key [list "$domain,$kind" "$domain,all" "$domain,$tree,$kind"] {
      if {![info exists count($key)]} {
        set count($key) 0
        set earliest($key) $arrival
        set latest($key) $arrival
      }
      incr count($key)
      set earliest($key) [expr {min($earliest($key), $arrival)}]
      set latest($key) [expr {max($latest($key), $arrival)}]
    }
    set tree_key "$domain,$tree"
    set delay [expr {$arrival - $port_arrival}]
    if {![info exists insertion($tree_key)] || $delay > [lindex $insertion($tree_key) 0]} {
      set insertion($tree_key) [list $delay [get_full_name $pin]]
    }
  }
}

# Clock gate of a register clock net, found by walking up through buffers
array set gate_of_net {}
proc gate_of {net} {
  global gate_of_net
  set visited {}
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [get_full_name $net]
    if {[info exists gate_of_net($name)]} {
      set gate $gate_of_net($name)
      break
    }
    lappend visited $name
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set gate [get_full_name $cell]
      break
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      break
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
    if {$net eq ""} {
      break
    }
  }
  foreach name $visited {
    set gate_of_net($name) $gate
  }
  return $gate
}

# Earliest arrival of each register behind a gate or free, by domain
array set group_pins {}
foreach leaf $leaves {
  lassign $leaf pin kind
  if {$kind ne "register"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set arrival [get_property $pin arrival_min_rise]
  if {$net eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set gate [gate_of $net]
    lappend group_pins([get_name $clock],[expr {$gate eq "" ? "free" : $gate}]) $arrival
  }
}

# Lead of each macro clock pin over the registers that drive its inputs, at
# the earliest edges, as macro hold sees it
set macro_leads {}
foreach inst $macros {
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
    set pin_arrival [get_property $clock_pin arrival_min_rise]
    set pin_clocks [lmap item [get_property $clock_pin clocks] {get_name $item}]
    set earliest_driver ""
    foreach start [get_fanin -to $inputs -startpoints_only] {
      if {![get_property $start is_register_clock]} {
        continue
      }
      if {[llength $pin_clocks] && [lindex $pin_clocks 0] ni [lmap item [get_property $start clocks] {get_name $item}]} {
        continue
      }
      set arrival [get_property $start arrival_min_rise]
      if {$earliest_driver eq "" || $arrival < $earliest_driver} {
        set earliest_driver $arrival
      }
    }
    set gated [expr {[gate_of [get_nets -of_objects $clock_pin]] ne ""}]
    lappend macro_leads [list [get_full_name $clock_pin] [lindex $pin_clocks 0] $gated $earliest_driver $pin_arrival \
      [get_property $clock_pin arrival_max_rise]]
  }
}

# write the report
set report [open $report_path w]
proc say {line} {
  puts $::report $line
  puts "check_clocks: $line"
}
set failures 0
say "mode $mode, corner $corner, parasitics from $parasitics_note"
say "arrivals are the latest rising edge at each clock pin, in ps, derates as the SDC sets them"
say ""

# Judge the spread over every sink of a domain, the SRAM clock pins with the
# registers, so that the planned SRAM lead counts inside the limit.
say [format "%-10s %9s %9s %9s %9s   %6s %9s %9s %7s" domain registers earliest latest skew "SRAM" earliest "all sinks" verdict]
set figures {}
foreach key [lsort [array names count *,all]] {
  set domain [lindex [split $key ,] 0]
  set all_skew [expr {$latest($key) - $earliest($key)}]
  if {[info exists count($domain,register)]} {
    set registers $count($domain,register)
    set skew [expr {$latest($domain,register) - $earliest($domain,register)}]
    set register_figures [format "%9d %9.1f %9.1f %9.1f" $registers $earliest($domain,register) $latest($domain,register) $skew]
  } else {
    set skew 0.0
    set register_figures [format "%9d %9s %9s %9s" 0 - - -]
  }
  set macros [expr {[info exists count($domain,macro)] ? $count($domain,macro) : 0}]
  set verdict [expr {$all_skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  say [format "%-10s %s   %6d %9.1f %9.1f %7s" $domain $register_figures $macros $earliest($key) $all_skew $verdict]
  lappend figures "skew $mode $corner $domain [format %.1f $skew] [format %.1f $all_skew] $verdict"
}
say ""
say [format "%-10s %-10s %9s %9s %9s %7s %9s %7s  %s" domain tree registers earliest latest skew insertion verdict "latest pin"]
foreach key [lsort [array names insertion]] {
  lassign [split $key ,] domain tree
  lassign $insertion($key) delay pin
  set tree_key "$domain,$tree,register"
  if {[info exists count($tree_key)]} {
    set spread [format "%9d %9.1f %9.1f %7.1f" $count($tree_key) $earliest($tree_key) $latest($tree_key) \
      [expr {$latest($tree_key) - $earliest($tree_key)}]]
  } else {
    set spread [format "%9d %9s %9s %7s" 0 - - -]
  }
  set verdict [expr {$delay <= $insertion_limit && $tree ne "unknown" ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  say [format "%-10s %-10s %s %9.1f %7s  %s" $domain $tree $spread $delay $verdict $pin]
  lappend figures "insertion $mode $corner $tree [format %.1f $delay] $verdict"
}
# macro leads, judged at the fast corner in functional mode
set lead_judged [expr {$mode eq "func" && $corner eq "fast"}]
say ""
say [format "%-58s %-9s %-6s %10s %8s %7s %7s %8s %7s" "macro clock pin" clock gated registers pin lead verdict "pin late" "ahead"]
foreach item [lsort -index 0 $macro_leads] {
  lassign $item name clock gated driver arrival late
  set ahead [expr {[info exists latest($clock,all)] ? [format %.1f [expr {$latest($clock,all) - $late}]] : "-"}]
  if {$driver eq ""} {
    say [format "%-58s %-9s %-6s %10s %8.1f %7s %7s %8.1f %7s" $name $clock [expr {$gated ? "yes" : "no"}] - $arrival - FAIL $late $ahead]
    incr failures
    continue
  }
  set lead [expr {$driver - $arrival}]
  set verdict [expr {!$lead_judged ? "-" : ($lead >= $macro_lead_limit ? "PASS" : "FAIL")}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  say [format "%-58s %-9s %-6s %10.1f %8.1f %7.1f %7s %8.1f %7s" $name $clock [expr {$gated ? "yes" : "no"}] $driver $arrival $lead $verdict $late $ahead]
  lappend figures "macro_lead $mode $corner $name [format %.1f $lead] $verdict"
}
say "macro pins: lead at the earliest edges over the registers driving the pin, and the latest edge ahead of the latest sink of its domain"

# gated groups against the free registers of their domain
say ""
say [format "%-10s %-64s %9s %9s %9s %9s" domain "group (clock gate)" registers earliest latest "vs free"]
foreach key [lsort [array names group_pins]] {
  lassign [split $key ,] domain gate
  set arrivals [lsort -real $group_pins($key)]
  set mean 0.0
  foreach arrival $arrivals {
    set mean [expr {$mean + $arrival}]
  }
  set mean [expr {$mean / [llength $arrivals]}]
  set group_mean($key) $mean
}
foreach key [lsort [array names group_pins]] {
  lassign [split $key ,] domain gate
  set arrivals [lsort -real $group_pins($key)]
  set offset [expr {[info exists group_mean($domain,free)] ? [format %+9.1f [expr {$group_mean($key) - $group_mean($domain,free)}]] : "-"}]
  say [format "%-10s %-64s %9d %9.1f %9.1f %9s" $domain $gate [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $offset]
  if {$gate ne "free"} {
    lappend figures "gated_group $mode $corner $domain $gate $offset"
  }
}
say "gated groups: earliest arrivals, mean offset from the free registers of the domain"

if {[llength $unclocked] > 0} {
  incr failures
  say ""
  say "[llength $unclocked] clock pins have no clock arrival, such as [lindex $unclocked 0]"
}
say ""
foreach figure $figures {
  puts $report "figure $figure"
}
if {$parasitics eq "estimate"} {
  set verdict [expr {$failures ? "FAIL" : "ESTIMATE"}]
} else {
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
}
say "limits: skew $skew_limit ps over every sink of a domain, SRAM clock pins included, insertion $insertion_limit ps a tree, macro lead $macro_lead_limit ps at the fast corner in func"
puts $report "verdict $mode $corner $verdict"
close $report
puts "check_clocks: $mode $corner $verdict"
if {$failures} {
  exit 1
}
