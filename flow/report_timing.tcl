# placed timing at the slow corner

# slow libraries, SRAM views last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# placed design and mode constraints
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set report [open $::env(FLOW_REPORT) w]
puts $report "constraints [file tail $::env(FLOW_SDC)], slow corner, ideal clocks, placement parasitics"
puts $report ""

# slack by clock
puts $report [format "%-10s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -to [get_clocks $name] -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%-10s %10.1f %12.1f %10d" $name $worst $total $failing]
}
puts $report ""

# The 2000 worst endpoints, grouped by the unit of their startpoint, which is
# the first part of a flat instance name
proc unit_of {pin} {
  if {[regexp {^([^./]+)[./]} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return "(port)"
}
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set unit [unit_of [get_property $path startpoint]]
  set slack [get_property $path slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
}
puts $report [format "%-22s %9s %9s  %s" "start unit" "WNS (ps)" endpoints "worst path"]
dict for {unit row} $units {
  lassign $row slack count start end
  puts $report [format "%-22s %9.1f %9d  %s -> %s" $unit $slack $count $start $end]
}
puts $report ""
close $report

# worst paths in full
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $::env(FLOW_REPORT)
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(FLOW_REPORT)
report_design_area >> $::env(FLOW_REPORT)
puts "timing: [exec head -12 $::env(FLOW_REPORT)]"

# unconstrained endpoints and missing delays
puts "timing: check_setup"
check_setup -verbose
