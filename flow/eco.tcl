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
if {$worst >= $margin} {
  puts "eco: hold is $worst ps, at least the $margin ps margin, so nothing is changed"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# record each cell's place and master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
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
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
