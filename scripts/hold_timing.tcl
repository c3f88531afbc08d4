# Hold paths through the hold cells

set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set scene "${mode}_$corner"

proc fail {message} {
  puts "hold_timing: $message"
  puts "hold_timing: $::scene FAIL"
  exit 1
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# read the layout
foreach lef $::env(HOLD_LEFS) {
  require_file $lef
  read_lef $lef
}
require_file $::env(HOLD_LAYOUT)
read_def $::env(HOLD_LAYOUT)
puts "hold_timing: $scene, layout $::env(HOLD_LAYOUT)"

# read the corner's libraries
foreach lib $::env(HOLD_LIBS) {
  require_file $lib
  read_liberty $lib
}

# read the mode's constraints behind a built tree, then the parasitics
set ::clock_tree_built 1
require_file $::env(HOLD_SDC)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# time as sign-off does
if {![info exists ::env(HOLD_SETTINGS)]} {
  fail "no timer settings given (HOLD_SETTINGS)"
}
require_file $::env(HOLD_SETTINGS)
source $::env(HOLD_SETTINGS)
puts "hold_timing: timer settings from $::env(HOLD_SETTINGS)"

require_file $::env(HOLD_SPEF)
read_spef $::env(HOLD_SPEF)
puts "hold_timing: parasitics from $::env(HOLD_SPEF)"

set out [open $::env(HOLD_OUT).new w]
puts $out "# scene $scene"
puts $out "# parasitics $::env(HOLD_SPEF)"
puts $out "# worst_hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# mean arrival of each clock at its registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out "# mean_arrival $name [format %.2f [mean_clock_arrival $name]]"
}

# Take the worst hold path through each hold cell. The delay of the hold cells
# on that path is added up, so that the report can give the slack the path
# would have without them.
puts $out "cell,slack,hold_delay,start,end,start_clock,end_clock,start_arrival,end_arrival,required,capture_clock_arrival"
set hold_cells [get_cells -quiet -filter "ref_name =~ BUF* || ref_name =~ HB*" hold*]
set timed 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  set output [get_pins -quiet -of_objects $cell -filter "direction==output"]
  set path_end [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $out "$name,,,,,,,,,,"
    continue
  }
  incr timed

  # add up the arcs of the hold cells on the path
  set hold_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  set points [get_property $path_end points]
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/} $pin -> owner] && [string match "$owner/*" $previous_pin]} {
      set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }

  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  set capture ""
  if {$end_clock ne "NULL"} {
    set clock_pin [get_property $path_end endpoint_clock_pin]
    if {$clock_pin ne "NULL" && $clock_pin ne ""} {
      set capture [format %.2f [get_property $clock_pin arrival_max_rise]]
    }
  }
  puts $out [join [list $name \
    [format %.2f [get_property $path_end slack]] [format %.2f $hold_delay] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [expr {$start_clock eq "NULL" ? "" : [get_name $start_clock]}] \
    [expr {$end_clock eq "NULL" ? "" : [get_name $end_clock]}] \
    [format %.2f [get_property [lindex $points 0] arrival]] \
    [format %.2f [get_property [lindex $points end] arrival]] \
    [format %.2f [get_property $path_end required]] $capture] ","]
}
close $out
file rename -force $::env(HOLD_OUT).new $::env(HOLD_OUT)
puts "hold_timing: $scene, $timed of [llength $hold_cells] hold cells on timed hold paths"
