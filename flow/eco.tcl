# hold ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin $::env(ECO_HOLD_MARGIN)

# Extract the routed wires and time every scene with them. ASAP7 has one
# set of rules, so one file serves all four.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$name.spef
  write_spef $spef
  read_spef $spef
}

# Worst hold slack of each scene, in ps
proc hold_by_scene {label} {
  set worst 1e9
  foreach scene {slow fast shift_slow shift_fast} {
    set slack [worst_slack -min -scene $scene]
    puts [format "eco: %s hold %-10s %8.2f ps" $label $scene $slack]
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# Read both modes once the routed wires are timed, so that the port budgets
# count from the mean clock arrival under the extracted wires, and give the
# new scenes the wires too.
extract_routed before
set ::mode_parasitics $::env(RESULTS_DIR)/5_eco_before.spef
source [file join [file dirname [info script]] modes.tcl]
set worst [hold_by_scene before]

# record each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Lead of each macro clock pin over the registers that drive its inputs, at
# the fast corner, with the registers that lead it by less than a bound
proc macro_leads {bound} {
  set leads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        lappend clock_pins $pin
      } else {
        lappend inputs $pin
      }
    }
    foreach clock_pin $clock_pins {
      set arrival [get_property $clock_pin arrival_min_rise]
      set clock [lindex [lmap item [get_property $clock_pin clocks] {get_name $item}] 0]
      set lead 1e9
      set close {}
      foreach start [get_fanin -to $inputs -startpoints_only] {
        if {![get_property $start is_register_clock] || $clock ni [lmap item [get_property $start clocks] {get_name $item}]} {
          continue
        }
        set start_lead [expr {[get_property $start arrival_min_rise] - $arrival}]
        set lead [expr {min($lead, $start_lead)}]
        if {$start_lead < $bound} {
          lappend close [get_full_name $start]
        }
      }
      lappend leads [list [get_full_name $clock_pin] $clock $lead $close]
    }
  }
  return $leads
}

# Clock the registers that drive a macro pin short of its lead one buffer
# later, on a leaf of their own, where the slow corner leaves them room below
# a cap on the insertion, 15 ps inside its limit. The placement estimate of
# the tree stage read these leads 20 to 60 ps short of the routed ones, so
# they are judged here on the extracted wires.
set lead_aim 24.0
set lead_cap 335.0
set lead_step 30.0
set lead_buffer BUFx4_ASAP7_75t_SL
set lead_gate ICGx8DC_ASAP7_75t_SL
set swapped_gates 0
set by_leaf {}
foreach item [macro_leads $lead_aim] {
  lassign $item pin_name clock lead close
  if {$lead >= $lead_aim} {
    continue
  }
  set moved 0
  foreach start $close {
    if {[get_property [get_pins $start] arrival_max_rise] + $lead_step > $lead_cap} {
      continue
    }
    set leaf [get_full_name [get_nets -of_objects [get_pins $start]]]
    if {![dict exists $by_leaf $leaf] || $start ni [dict get $by_leaf $leaf]} {
      dict lappend by_leaf $leaf $start
    }
    incr moved
  }
  puts [format "eco: %s leads by %.1f ps, %d of its %d close registers clocked later" $pin_name $lead $moved [llength $close]]

  # Swap the pin's gate for the strongest one, 3 ps sooner into the pin at
  # the fast corner, for the registers that the cap leaves where they are.
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"]
  if {[llength $driver] == 1} {
    set gate [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[string match ICG* [[$gate getMaster] getName]] && [[$gate getMaster] getName] ne $lead_gate} {
      set kept [$gate isDoNotTouch]
      $gate setDoNotTouch 0
      $gate swapMaster [[ord::get_db] findMaster $lead_gate]
      $gate setDoNotTouch $kept
      incr swapped_gates
    }
  }
}
puts "eco: $swapped_gates macro gates of short pins swapped for $lead_gate"
set delay_buffers {}
dict for {leaf starts} $by_leaf {
  set sum_x 0.0
  set sum_y 0.0
  foreach start $starts {
    lassign [[$block findInst [get_full_name [get_cells -of_objects [get_pins $start]]]] getLocation] x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  lappend delay_buffers [insert_buffer -load_pins [get_pins $starts] -buffer_cell $lead_buffer \
    -location [list [expr {$sum_x / [llength $starts]}] [expr {$sum_y / [llength $starts]}]] \
    -buffer_name macro_driver_delay -net_name macro_driver_clock]
}
if {[llength $delay_buffers]} {
  set_dont_touch $delay_buffers
}
puts "eco: [llength $delay_buffers] leaves clocked later for the macro leads"

if {$worst >= $margin && ![llength $delay_buffers] && !$swapped_gates} {
  puts "eco: hold is $worst ps, at least the $margin ps margin, so nothing is changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# repair hold on the extracted wires
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin

# Legalize with the untouched cells locked, so that only new and resized
# cells move and the other wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route again every net with a new, moved or resized cell on it.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# time the result
extract_routed after
hold_by_scene after
foreach item [macro_leads 0.0] {
  lassign $item pin_name clock lead
  if {$lead < $lead_aim} {
    puts [format "eco: after, %s leads by %.1f ps" $pin_name $lead]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
