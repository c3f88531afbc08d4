# roe_analyzer pin placement

# Spread ports evenly along one edge of the die, from one position to another
# in microns, on the layer given. Buses keep their bit order.
proc spread_pins {patterns edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]

  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_name $port]
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    switch $edge {
      left   { set location [list 0 $position] }
      right  { set location [list $width $position] }
      bottom { set location [list $position 0] }
      top    { set location [list $position $height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $edge edge, $layer, $from to $to um"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set middle [expr {$core_left + $core_width / 2.0}]

# MAC bus on the west edge, each byte lane beside its ingress FIFO macro
set fifo_bottom [expr {$core_bottom + ($core_height - 224.0) / 2.0}]
spread_pins {mac_tdata*} left M4 [expr {$fifo_bottom + 1.0}] [expr {$fifo_bottom + 223.0}]
spread_pins {mac_tkeep* mac_tlast mac_tvalid mac_tuser} left M4 \
  [expr {$fifo_bottom + 226.0}] [expr {$core_bottom + $core_height - 2.0}]

# CPRI bus on the east edge, on M6 over the egress FIFO
spread_pins {cpri_data*} right M6 [expr {$core_bottom + 85.0}] [expr {$core_bottom + 195.0}]
spread_pins {cpri_valid cpri_bf_strobe cpri_hf_strobe} right M6 \
  [expr {$core_bottom + 197.0}] [expr {$core_bottom + 199.0}]

# AHB-Lite on the north edge, time of day at its east end
spread_pins {ahb_hsel ahb_htrans* ahb_hready ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_haddr* ahb_hwdata*} \
  top M5 [expr {$core_left + 20.0}] [expr {$core_left + 95.0}]
spread_pins {ahb_hreadyout ahb_hresp ahb_hrdata*} top M5 \
  [expr {$core_left + 97.0}] [expr {$core_left + 120.0}]
spread_pins {tod_sync tod_value*} top M5 [expr {$core_left + 130.0}] [expr {$core_left + $core_width - 10.0}]

# Clock pins together at the middle of the south edge, resets and test
# controls beside them, all in the channel between the power-bin pairs
spread_pins {mac_clk core_clk scan_clk fab_clk cpri_clk} bottom M5 [expr {$middle - 2.0}] [expr {$middle + 2.0}]
spread_pins {mac_rst_n core_rst_n} bottom M5 [expr {$middle - 5.0}] [expr {$middle - 4.0}]
spread_pins {fab_rst_n cpri_rst_n} bottom M5 [expr {$middle + 4.0}] [expr {$middle + 5.0}]
spread_pins {scan_mode scan_en} bottom M5 [expr {$middle + 6.0}] [expr {$middle + 6.5}]

# scan chains outside the power-bin band
spread_pins {scan_in*} bottom M5 [expr {$core_left + 4.0}] [expr {$core_left + 40.0}]
spread_pins {scan_out*} bottom M5 [expr {$core_left + $core_width - 40.0}] [expr {$core_left + $core_width - 4.0}]
