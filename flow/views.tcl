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

# libraries of the corner, SRAM views last
set process [dict get {slow SS fast FF typical TT} $step]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach name [list AO_${flavor}_${process}_nldm_211120.lib.gz INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
                  OA_${flavor}_${process}_nldm_211120.lib.gz SEQ_${flavor}_${process}_nldm_220123.lib \
                  SIMPLE_${flavor}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# routed layout and its extracted parasitics
puts "views: $step corner, reading $::env(VIEWS_DB) and $::env(VIEWS_SPEF)"
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Port delays count from the mean clock arrival of the built tree, as at
# sign-off, so the constraints are read with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# slack as a check against sign-off
puts "views: $step worst slack, setup then hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing view
set output $::env(VIEWS_OUTPUT)
puts "views: writing the $step timing view $output"
write_timing_model -library_name roe_analyzer_$step -cell_name roe_analyzer $output
