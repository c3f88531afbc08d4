# Macro gates as balanced sinks

# Move every macro clock gate's clock input from its early tap to the leaf
# net of the nearest register of its clock, where the tree balances it like
# a register. A broken copy for the macro lead check.
read_db $::env(SINK_LAYOUT)
foreach lib $::env(SINK_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SINK_SDC)
set block [ord::get_db_block]

proc clock_of {inst pin} {
  return [lindex [lmap clock [get_property [get_pins "[$inst getName]/$pin"] clocks] {get_name $clock}] 0]
}

# leaf nets of the trees, each with a register load
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lappend leaf_nets [list [$clock_pin getNet] [clock_of $inst CLK] {*}[$inst getLocation]]
}
puts "macro_gate_sink: [llength $leaf_nets] register clock pins"

# nearest leaf net of the same root for each macro gate
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set drives_macro 0
  foreach iterm [$output getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  if {!$drives_macro} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_of $inst CLK]
  set best ""
  set best_distance 1e18
  foreach leaf $leaf_nets {
    lassign $leaf net leaf_clock leaf_x leaf_y
    if {$leaf_clock ne $clock} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "macro_gate_sink: no register of $clock for [$inst getName]"
    exit 1
  }
  set clock_input [$inst findITerm CLK]
  $inst setDoNotTouch 0
  [$clock_input getNet] setDoNotTouch 0
  $best setDoNotTouch 0
  $clock_input disconnect
  $clock_input connect $best
  incr moved
}
if {$moved == 0} {
  puts "macro_gate_sink: no macro gate found"
  exit 1
}
puts "macro_gate_sink: $moved macro gates moved to leaf nets"
write_db $::env(SINK_OUTPUT)
