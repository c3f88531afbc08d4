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
proc record_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}
set before [record_cells]

# Lead of each macro clock pin over the registers that drive its inputs, at
# the fast corner, with the registers that lead it by less than a bound
proc macro_pin_lead {clock_pin inputs bound} {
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
      lappend close [list [get_full_name $start] $start_lead]
    }
  }
  return [list [get_full_name $clock_pin] $clock $lead $close $inputs]
}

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
      lappend leads [macro_pin_lead $clock_pin $inputs $bound]
    }
  }
  return $leads
}

# Latest rising arrival at the register clock pins of each clock in a scene
proc scene_latest {scene} {
  with_output_to_variable text {report_clock_latency -scenes $scene}
  set latest {}
  set clock ""
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) ->} $line -> edge]} {
    } elseif {$edge eq "rise" && [regexp {^\s*[-\d.]+\s+([-\d.]+)\s+latency$} $line -> late]} {
      dict set latest $clock $late
    }
  }
  return $latest
}

# Most that an SRAM clock pin's latest rising edge is ahead of the latest
# register of its clock, over every scene
proc pin_spread {pin latest} {
  set spread -1e9
  foreach scene [dict keys $latest] {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock late] && [dict exists $latest $scene $clock]} {
      set spread [expr {max($spread, [dict get $latest $scene $clock] - $late)}]
    }
  }
  return $spread
}

# latest register of each clock in each scene
proc all_scenes_latest {} {
  set latest {}
  foreach scene {slow fast shift_slow shift_fast} {
    dict set latest $scene [scene_latest $scene]
  }
  return $latest
}

# Clock the registers that drive a macro pin short of its lead one buffer
# later, on a leaf of their own, where the slow corner leaves them room below
# a cap on the insertion, 15 ps inside its limit. The placement estimate of
# the tree stage read these leads 20 to 60 ps short of the routed ones, so
# they are judged here on the extracted wires. The aim is 6 ps over the
# 22 ps limit because the sign-off extraction read the leads of pins that
# were never stepped about 5 ps shorter than this one.
set lead_aim 28.0
set lead_cap 335.0
set lead_step 30.0
set lead_buffer BUFx4_ASAP7_75t_SL
set lead_gate ICGx8DC_ASAP7_75t_SL

# An SRAM pin is a sink of its domain too, so it may lead the latest register
# of its clock by at most the skew aim in every scene, 12 ps inside the 80 ps
# limit. A step reads 4 to 8 ps short before it is routed, and the clock
# check's extraction of the final layout reads the spread 4 to 5 ps longer
# than this extraction, as it reads the latest register later. Each ps of
# lead that the pin gives up at the fast corner brings it about 2.4 ps nearer
# the latest register at the slow corner (the steps below). Where that would
# take a register's lead below the aim, the register is clocked one buffer
# later first, under a cap 5 ps inside the insertion limit. The registers
# that drive the SRAMs sit 28 to 40 ps ahead of the latest core register at
# the slow corner, so one buffer can make them the latest by a few ps.
set skew_aim 68.0
set skew_cap 345.0

# The steps keep the lead that the mend aims for.
set step_lead_aim 28.0
set trim_ratio 2.4

# registers later, for short leads and for the room that the steps need
proc mend_drivers {latest} {
  global lead_aim lead_cap lead_step lead_buffer lead_gate skew_aim skew_cap trim_ratio
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set swapped_gates 0
  set by_leaf {}
  foreach item [macro_leads 1e9] {
    lassign $item pin_name clock lead close
    set spread [pin_spread [get_pins $pin_name] $latest]
    set bound [expr {$lead_aim + max(0.0, $spread - $skew_aim) / $trim_ratio}]
    if {$lead >= $bound} {
      continue
    }
    set moved 0
    set counted 0
    foreach entry $close {
      lassign $entry start start_lead
      if {$start_lead >= $bound} {
        continue
      }
      incr counted
      set cap [expr {$lead < $lead_aim ? $lead_cap : $skew_cap}]
      if {[get_property [get_pins $start] arrival_max_rise] + $lead_step > $cap} {
        continue
      }
      set leaf [get_full_name [get_nets -of_objects [get_pins $start]]]
      if {![dict exists $by_leaf $leaf] || $start ni [dict get $by_leaf $leaf]} {
        dict lappend by_leaf $leaf $start
      }
      incr moved
    }
    puts [format "eco: %s leads by %.1f ps and %.1f ps ahead of the latest register, %d of its %d close registers clocked later" \
      $pin_name $lead $spread $moved $counted]
    if {$lead >= $lead_aim} {
      continue
    }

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
  return [expr {[llength $delay_buffers] + $swapped_gates}]
}
# Swap the gate of every register group that ends later than the latest
# free register for the gate's SLVT flavor, which has the same footprint. At
# the slow corner in shift the latest registers were two power-lane groups
# behind an LVT gate with two buffer levels of their own, 4 ps after the
# latest free register, and they set the spread of every SRAM pin.
proc register_gate {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return ""
}

proc speed_late_gates {} {
  set block [ord::get_db_block]
  set latest_free 0.0
  set group_latest {}
  set gate_of_net {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {![dict exists $gate_of_net $net_name]} {
      dict set gate_of_net $net_name [register_gate $net]
    }
    set gate [dict get $gate_of_net $net_name]
    if {$gate eq ""} {
      set latest_free [expr {max($latest_free, $arrival)}]
    } elseif {![dict exists $group_latest $gate] || $arrival > [dict get $group_latest $gate]} {
      dict set group_latest $gate $arrival
    }
  }
  set swapped 0
  dict for {gate arrival} $group_latest {
    set inst [$block findInst $gate]
    set master [[$inst getMaster] getName]
    if {$arrival <= $latest_free || ![regsub {_L$} $master _SL faster]} {
      continue
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $faster]
    $inst setDoNotTouch $kept
    puts [format "eco: %s ends %.1f ps after the latest free register, gate now %s" $gate [expr {$arrival - $latest_free}] $faster]
    incr swapped
  }
  puts "eco: $swapped register gates of late groups swapped for their SLVT flavor"
  return $swapped
}
set sped [speed_late_gates]

set mended [expr {[mend_drivers [all_scenes_latest]] + $sped}]

# Make each SRAM pin that is still early later by steps of 1 to 4 ps at the
# fast corner, timed after each, until it is within the skew aim or the next
# step would take its lead below the aim. A step swaps the pin's gate or tap
# buffer for the next slower flavor or size of the same footprint, and after
# the slowest adds a trim buffer in front of it and starts again at the
# fastest. The slowest gate gives the pin a 75 ps slew at the slow corner.
# The tap buffer of a free pin steps down in drive as well as in Vt, since
# the 14 ps of a trim left the egress read pins 90 ps ahead of the latest
# register in shift. A weaker buffer into the pin also slows more at the
# slow corner, which gives back more of the spread there for each ps of lead.
set gate_masters {ICGx8DC_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_L
  ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_SL ICGx4DC_ASAP7_75t_L}
set tap_masters {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set trim_master BUFx2_ASAP7_75t_SL
set trim_limit 2

# swap a kept cell's master
proc swap_kept {inst master} {
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $kept
}

# trim buffer in front of a pin's gate or tap buffer
proc add_trim {load load_name load_pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set kept [$load isDoNotTouch]
  set feed [$load_pin getNet]
  set feed_kept [$feed isDoNotTouch]
  $load setDoNotTouch 0
  $feed setDoNotTouch 0
  lassign [$load getLocation] x y
  set trim [insert_buffer -load_pins [get_pins $load_name/[[$load_pin getMTerm] getName]] \
    -buffer_cell $::trim_master -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clock_trim -net_name sram_clock_trimmed]
  $load setDoNotTouch $kept
  $feed setDoNotTouch $feed_kept
  set_dont_touch $trim
  return [[ord::get_db_block] findInst [get_full_name $trim]]
}

# take a trim buffer out again
proc remove_trim {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set feed_kept [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
      $load setDoNotTouch $kept
    }
  }
  $input_net setDoNotTouch $feed_kept
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# step every early pin, with the count of changes
proc step_pins {latest} {
  global gate_masters tap_masters trim_limit step_lead_aim skew_aim
  set block [ord::get_db_block]
  set trims {}
  set swapped_loads 0
  foreach item [macro_leads 0.0] {
    lassign $item pin_name clock lead close inputs
    set clock_pin [get_pins $pin_name]
    if {$lead < $step_lead_aim || [pin_spread $clock_pin $latest] <= $skew_aim} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set load_name [get_full_name [get_cells -of_objects $driver]]
    set load [$block findInst $load_name]
    set gated [string match ICG* [[$load getMaster] getName]]
    set masters [expr {$gated ? $gate_masters : $tap_masters}]
    set load_pin [$load findITerm [expr {$gated ? "CLK" : "A"}]]
    set first [[$load getMaster] getName]
    set start [lsearch -exact $masters $first]
    if {$start < 0} {
      continue
    }

    # settings in order of delay: no trim and the slower masters, then one
    # trim and every master, then two
    set settings [lmap master [lrange $masters [expr {$start + 1}] end] {list 0 $master}]
    for {set count 1} {$count <= $trim_limit} {incr count} {
      lappend settings {*}[lmap master $masters {list $count $master}]
    }
    set pin_trims {}
    set previous [list 0 $first]
    foreach setting $settings {
      lassign $setting count master
      if {$count > [llength $pin_trims]} {
        lappend pin_trims [add_trim $load $load_name $load_pin]
      }
      swap_kept $load $master
      set now [lindex [macro_pin_lead $clock_pin $inputs 0.0] 2]
      if {$now < $step_lead_aim} {
        lassign $previous count master
        if {[llength $pin_trims] > $count} {
          remove_trim [lindex $pin_trims end]
          set pin_trims [lrange $pin_trims 0 end-1]
        }
        swap_kept $load $master
        break
      }
      set previous $setting
      if {[pin_spread $clock_pin $latest] <= $skew_aim} {
        break
      }
    }
    if {[[$load getMaster] getName] ne $first} {
      incr swapped_loads
    }
    lappend trims {*}$pin_trims
    puts [format "eco: %s on %d trim buffers behind %s, leads by %.1f ps and %.1f ps ahead of the latest register" \
      $pin_name [llength $pin_trims] [[$load getMaster] getName] [lindex [macro_pin_lead $clock_pin $inputs 0.0] 2] \
      [pin_spread $clock_pin $latest]]
  }
  puts "eco: [llength $trims] trim buffers and $swapped_loads slower gates or tap buffers on early SRAM pins"
  return [expr {[llength $trims] + $swapped_loads}]
}
set stepped [step_pins [all_scenes_latest]]

if {$worst >= $margin && !$mended && !$stepped} {
  puts "eco: hold is $worst ps, at least the $margin ps margin, so nothing is changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Repair hold on the extracted wires, legalize and route again what changed
# since the cells were recorded.
proc route_changes {before margin} {
  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin

  # Legalize with the untouched cells locked, so that only new and resized
  # cells move and the other wires stay as routed.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  foreach inst [[ord::get_db_block] getInsts] {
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
}

route_changes $before $margin

# time the result
extract_routed after
hold_by_scene after

# Step the pins again on the routed wires, which read the first steps 4 to 8
# ps short of the skew aim. Registers are not clocked later a second time,
# since a second buffer took them past the cap.
set before [record_cells]
if {[step_pins [all_scenes_latest]]} {
  route_changes $before $margin
  extract_routed final
  hold_by_scene final
}
set latest [all_scenes_latest]
foreach item [macro_leads 0.0] {
  lassign $item pin_name clock lead
  set spread [pin_spread [get_pins $pin_name] $latest]
  if {$lead < $lead_aim || $spread > $skew_aim} {
    puts [format "eco: after, %s leads by %.1f ps and %.1f ps ahead of the latest register" $pin_name $lead $spread]
  }
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
