# functional ECO on the routed release database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The patch names cells as the netlist writes them, and the database escapes
# the brackets of flattened names.
proc netlist_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# index cells by their netlist names
set cells {}
foreach inst [$block getInsts] {
  dict set cells [netlist_name [$inst getName]] $inst
}

# Extract the routed wires, then time both modes at both corners with them.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/eco_$name.spef
  write_spef $spef
  read_spef $spef
  return $spef
}

set ::mode_parasitics [extract_routed before]
source [file join [file dirname [info script]] modes.tcl]

# Print the worst setup and hold slack of each scene, in ps
set scenes {slow fast shift_slow shift_fast}
proc report_scenes {label} {
  foreach scene $::scenes {
    puts [format "eco: %s %-10s setup %9.2f ps hold %8.2f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  set ::limit_misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  puts "eco: $label slew, capacitance and fanout misses: $::limit_misses"
}
report_scenes before
set misses_before $limit_misses
set setup_before [worst_slack -max]

# record each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Track the edits in the global route from here on.
global_route -start_incremental

# read the patch
source $::env(ECO_PATCH)
puts "eco: patch of [llength $eco_new_cells] new cells, [llength $eco_reconnect] reconnected pins,\
  [llength $eco_removed_cells] removed cells"

# Resolve a net of the patch: a driver pin or port of the database, a net
# that the patch adds, or the nearest to a cell of several equal nets.
set new_nets {}
proc patch_net {reference {near NULL}} {
  lassign $reference kind name pin
  switch $kind {
    nearest {
      if {$near eq "NULL"} {
        error "eco: a choice of nets without a cell to measure from"
      }
      set near_box [$near getBBox]
      set best ""
      foreach choice $name {
        lassign $choice choice_kind cell_name
        set driver [dict get $::cells $cell_name]
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - [$near_box xMin]) + abs([$box yMin] - [$near_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $choice
          set best_distance $distance
        }
      }
      return [patch_net $best]
    }
    new {
      if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
      }
      return [dict get $::new_nets $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      return [$bterm getNet]
    }
    pin {
      if {![dict exists $::cells $name]} {
        error "eco: no cell $name"
      }
      set iterm [[dict get $::cells $name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      return [$iterm getNet]
    }
  }
  error "eco: unknown reference $reference"
}

# add the new cells
set added {}
set originals {}
foreach entry $eco_new_cells {
  lassign $entry name master_name connections original
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set near NULL
  if {$original ne ""} {
    set near [dict get $cells $original]
    dict set originals $name $original
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [patch_net $reference $near]
  }
  lappend added $inst
}

# move the changed inputs to their new nets
set old_nets {}
set reconnected {}
set moved_to {}
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  if {![dict exists $cells $name]} {
    error "eco: no cell $name"
  }
  set inst [dict get $cells $name]
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  set net [patch_net $reference $inst]
  $iterm disconnect
  $iterm connect $net
  lappend reconnected $inst
  lappend moved_to $net
  puts "eco: $name/$pin moved from [[lindex $old_nets end] getName] to [$net getName]"
}

# remove the gates left without a load
foreach name $eco_removed_cells {
  if {![dict exists $cells $name]} {
    error "eco: no cell $name to remove"
  }
  set inst [dict get $cells $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend old_nets $net
    }
  }
  puts "eco: removing $name ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  dict unset cells $name
}

# Remove the nets that the patch left without pins, and keep the rest to
# route again.
set touched {}
foreach net $old_nets {
  if {[catch {$net getName}]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    puts "eco: removing net [$net getName], which has no pins left"
    odb::dbNet_destroy $net
  } else {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $new_nets {
  dict set touched $name $net
}
foreach net $moved_to {
  dict set touched [$net getName] $net
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Start each new cell at the middle of the cells that it connects to. A
# clone or a buffer of moved inputs starts among the cells that it drives.
foreach inst $added {
  set x 0
  set y 0
  set count 0
  set among_loads [dict exists $originals [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {$among_loads && [$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "eco: [$inst getName] connects to no placed cell"
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

# Clear the fill within 1 um of each new cell only, so that the rest of the
# fill keeps its place.
set window [expr {round(1.0 * $dbu)}]
set cleared 0
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) <= $window && abs($other_y - $y) <= $window} {
      odb::dbInst_destroy $other
      incr cleared
    }
  }
}
puts "eco: $cleared fill cells cleared"

# Legalize with every other cell locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The new cells are the synthesized gates, which no repair has sized. Repair
# setup through them on placement estimates, to the flow's setup margin or
# to the worst setup slack of the start where that is larger, so that the
# patch does not make the block's worst path, with
# every cell of the start and every net that reaches one held, so that only
# the new cells are resized or swapped in Vt and only nets among them are
# buffered. The cells that the repair adds join the new ones, and all of
# them are legalized again with every other cell locked.
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getBTerms]] > 0} {
    lappend held_nets [$net getName]
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $added_names [[$iterm getInst] getName]]} {
      lappend held_nets [$net getName]
      break
    }
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells [dict keys $added_names]]
set_dont_touch [get_nets $held_nets]
estimate_parasitics -placement
report_scenes estimate
set_dont_use $::env(DONT_USE_CELLS)
set setup_aim [expr {max($::env(SETUP_SLACK_MARGIN), $setup_before)}]
puts [format "eco: repair aims at %.2f ps of setup slack" $setup_aim]
repair_timing -setup -setup_margin $setup_aim -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
report_scenes repaired
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets $held_nets]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $added_names [$inst getName]]} {
    lappend added $inst
    dict set added_names [$inst getName] 1
    puts "eco: repair added [$inst getName] ([[$inst getMaster] getName])"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s placed at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# fill and supplies
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement

# compare the cells with the start
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [dict get $before $name] location master
  if {$master ne [[$inst getMaster] getName]} {
    puts "eco: $name resized from $master to [[$inst getMaster] getName]"
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    puts "eco: $name moved"
    incr moved
  }
}
puts "eco: $resized cells of the start resized, $moved moved"
if {$moved > 0 || $resized > 0} {
  error "eco: $resized cells of the start resized and $moved moved"
}

# Time the new and reconnected cells on the extracted wires. A path through
# them must keep the hold ECO's margin and positive setup slack, or the stage
# stops for repair.
extract_routed after
report_scenes after
foreach before $misses_before after $limit_misses kind {slew capacitance fanout} {
  if {$after > $before} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    error "eco: the patch adds [expr {$after - $before}] $kind misses"
  }
}
set patched [lsort -unique [lmap inst [concat $added $reconnected] {$inst getName}]]
set pins [get_pins -of_objects [get_cells $patched] -filter "direction == output"]
foreach scene $scenes {
  foreach {kind delay margin} [list setup max 0 hold min $::env(ECO_HOLD_MARGIN)] {
    set path [lindex [find_timing_paths -through $pins -path_delay $delay -scene $scene] 0]
    if {$path eq ""} {
      puts [format "eco: through the patched cells %-10s %s no path" $scene $kind]
      continue
    }
    set slack [get_property $path slack]
    puts [format "eco: through the patched cells %-10s %s %9.2f ps" $scene $kind $slack]
    if {$slack < $margin} {
      error "eco: a $kind path through the patched cells misses the $margin ps margin in $scene"
    }
  }
}
puts "eco: paths through the patched cells meet the margins, so the hold ECO is not run"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
