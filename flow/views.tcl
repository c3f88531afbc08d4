# hand-off views

set step $::env(VIEWS_STEP)

# abstract, which needs no libraries
if {$step eq "abstract"} {
  read_db $::env(VIEWS_DB)
  puts "views: writing the abstract $::env(VIEWS_OUTPUT)"
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUTPUT)
  exit
}

# Read back each timing view in sta and compare its pins, bus bits counted
# one by one, with the abstract's signal pins.
if {$step eq "readback"} {
  set lef [open $::env(VIEWS_LEF)]
  set lef_pins {}
  set pin ""
  foreach line [split [read $lef] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      lappend lef_pins $pin
    }
    if {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
      set lef_pins [lsearch -all -inline -exact -not $lef_pins $pin]
    }
  }
  close $lef
  puts "views: [file tail $::env(VIEWS_LEF)] has [llength $lef_pins] signal pins"

  set mismatch 0
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
    set library [file rootname [file tail $lib]]
    set names [lmap port [get_lib_pins $library/roe_analyzer/*] { get_name $port }]
    set buses {}
    foreach name $names {
      if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
        dict set buses $bus 1
      }
    }
    set lib_pins [lmap name $names { if {[dict exists $buses $name]} continue; set name }]
    puts "views: [file tail $lib] read back with [llength $lib_pins] pins ([dict size $buses] buses)"
    if {[lsort $lib_pins] ne [lsort $lef_pins]} {
      puts "views: [file tail $lib] and the abstract name different pins"
      set mismatch 1
    }
  }
  exit $mismatch
}

# Every other step times one mode at one corner, in a session of its own,
# and writes what it measured to a record.
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)

# libraries of the corner, SRAM views last
set process [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach name [list AO_${flavor}_${process}_nldm_211120.lib.gz INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                  OA_${flavor}_${process}_nldm_211120.lib.gz SEQ_${flavor}_${process}_nldm_220123.lib \
                  SIMPLE_${flavor}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# the hand-off netlist
puts "views: $mode at $corner, netlist $::env(VIEWS_NETLIST)"
read_verilog $::env(VIEWS_NETLIST)
link_design roe_analyzer

# Read the parasitics ahead of the constraints, so that the mean clock
# arrival behind the port delays is measured on the extracted wires.
puts "views: parasitics $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

# constraints behind a built tree
puts "views: constraints $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set record [open $::env(VIEWS_RECORD).new w]
puts $record "session $mode $corner [file tail $sdc]"

# Follow a clock net up through buffers, inverters and clock gates to the
# clock_mux at the root of its tree.
proc tree_of {net} {
  set name [get_full_name $net]
  if {[info exists ::tree_of_net($name)]} {
    return $::tree_of_net($name)
  }
  set tree ""
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    if {![regexp {u_clock_reset\.u_(\w+)_clock_mux\.u_mux$} [get_full_name $cell] -> tree]
        && [regexp {^(BUF|HB|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
      foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $input lib_pin_name] in {A CLK}} {
          set tree [tree_of [get_nets -of_objects $input]]
        }
      }
    }
  }
  set ::tree_of_net($name) $tree
  return $tree
}

# Measure each tree at its registers: the mean of early and late rising
# arrival, and the latest arrival as the insertion delay. SRAM clock pins sit
# on early taps by design and clock gates are no sinks, so both stay out.
array set tree_of_net {}
set trees {}
set clock_means {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $macro_masters || [string match ICG* $master]} {
    continue
  }
  set tree [tree_of [get_nets -of_objects $pin]]
  if {$tree eq ""} {
    error "views: [get_full_name $pin] has no clock_mux behind it"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set middle [expr {($early + $late) / 2.0}]
  dict lappend trees $tree [list $middle $late]
  foreach clock [get_property $pin clocks] {
    dict lappend clock_means [get_name $clock] $middle
  }
}
foreach tree [lsort [dict keys $trees]] {
  set pins [dict get $trees $tree]
  set means [lmap pair $pins { lindex $pair 0 }]
  set lates [lmap pair $pins { lindex $pair 1 }]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set insertion [tcl::mathfunc::max {*}$lates]
  puts $record [format "tree %s registers %d mean %.3f insertion %.3f" $tree [llength $pins] $mean $insertion]
  puts [format "views: %s tree, %d registers, mean arrival %.1f ps, insertion %.1f ps" $tree [llength $pins] $mean $insertion]
}

# Record the mean register arrival of each clock, the same set of registers
# that the port budgets count from, and the early and late arrival of the
# register nearest the mean, which at_mean_arrival names. Only the mode
# constraints carry that helper.
if {[info commands at_mean_arrival] ne ""} {
  foreach clock [lsort [dict keys $clock_means]] {
    set means [dict get $clock_means $clock]
    set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
    set words [at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
      error "views: at_mean_arrival found no register of $clock"
    }
    set pin [lindex $words $index+1]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $record [format "arrival %s mean %.3f early %.3f late %.3f pin %s" $clock $mean $early $late [get_full_name $pin]]
    puts [format "views: %s mean arrival %.1f ps, reference %.1f to %.1f ps" $clock $mean $early $late]
  }
}

# slew at each clock port
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $record [format "clock_port %s slew %.3f" [get_full_name $source] [get_property $source slew_max_rise]]
  }
}

# worst slack of the paths that the options select, with its two ends
proc worst {delay args} {
  set worst ""
  set ends "- -"
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ends "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
  }
  if {$worst eq ""} {
    return "none - -"
  }
  return [format "%.3f %s" $worst $ends]
}

# Record the worst setup and hold slack of the paths from or to each group of
# ports. Case analysis holds scan_mode and scan_en in both modes, so they
# start no path and have no group.
set port_groups {
  mac      input  {mac_t*}
  tod      input  {tod_*}
  ahb      input  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}
  ahb      output {ahb_hrdata* ahb_hreadyout ahb_hresp}
  cpri     output {cpri_data* cpri_valid cpri_bf_strobe cpri_hf_strobe}
  reset    input  {core_rst_n fab_rst_n mac_rst_n cpri_rst_n}
  scan     input  {scan_in*}
  scan     output {scan_out*}
}
foreach {group direction patterns} $port_groups {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  lassign [worst max $side $ports] setup setup_start setup_end
  lassign [worst min $side $ports] hold hold_start hold_end
  puts $record "port $group $direction setup $setup hold $hold from $hold_start to $hold_end"
  puts "views: $group ${direction}s, setup $setup, hold $hold ps"
}

# Record the worst paths between the two synchronous clocks, which bound
# how far apart their edges may reach the block.
foreach {from to} {core_clk fab_clk fab_clk core_clk} {
  if {![llength [get_clocks -quiet $from]] || ![llength [get_clocks -quiet $to]]} {
    continue
  }
  set launch [all_registers -clock $from -clock_pins]
  set capture [all_registers -clock $to -data_pins]
  lassign [worst max -from $launch -to $capture] setup
  lassign [worst min -from $launch -to $capture] hold
  puts $record "crossing $from $to setup $setup hold $hold"
  puts "views: $from to $to, setup $setup, hold $hold ps"
}

# worst paths of the whole block
lassign [worst max] setup setup_start setup_end
lassign [worst min] hold hold_start hold_end
puts $record "worst setup $setup from $setup_start to $setup_end"
puts $record "worst hold $hold from $hold_start to $hold_end"
puts "views: worst setup $setup, hold $hold ps"

# timing view
if {[info exists ::env(VIEWS_LIBERTY)]} {
  set output $::env(VIEWS_LIBERTY)
  puts "views: writing the $mode $corner timing view $output"
  write_timing_model -library_name roe_analyzer_${mode}_$corner -cell_name roe_analyzer $output
}

close $record
file rename -force $::env(VIEWS_RECORD).new $::env(VIEWS_RECORD)
