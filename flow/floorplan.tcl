# roe_analyzer macro placement

# Macros of one master whose names match a pattern, in bank order
proc find_macros_of {master_name {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "floorplan: no $master_name matches $pattern"
  }
  set named {}
  foreach inst $found {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
}

# Stack macros upward from a corner and fix them. Abutted SRAMs break the M4
# spacing rule where their edge shapes meet, so each pair keeps one row
# apart, and a placement blockage keeps cells out of that row. The row is
# closed to M2 routing as well, since the global router otherwise threads
# wires across the column through it and overflowed M2 at its mouth. M4 is
# left open, where an obstruction broke the spacing rule to the pin wires.
proc place_column {instances x y orientation} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set gap [[[lindex [$block getRows] 0] getSite] getHeight]
  set previous ""
  foreach inst $instances {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {$previous ne ""} {
      odb::dbBlockage_create $block [$box xMin] [$previous yMax] [$box xMax] [$box yMin]
      odb::dbObstruction_create $block [$tech findLayer M2] [$box xMin] [$previous yMax] [$box xMax] [$box yMin]
    }
    set previous $box
    set y [expr {([$box yMax] + $gap) / double($dbu)}]
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

set ingress [find_macros_of fakeregfile_64x64 *ingress*]
set egress [find_macros_of fakeregfile_64x64 *egress*]
set payload [find_macros_of fakeram7_256x256]
set control [find_macros_of fakeram_256x128]
set bins [find_macros_of fakeram_256x64]
set regfile_width [expr {[[[lindex $ingress 0] getMaster] getWidth] / double($dbu)}]
set payload_width [expr {[[[lindex $payload 0] getMaster] getWidth] / double($dbu)}]
set bin_width [expr {[[[lindex $bins 0] getMaster] getWidth] / double($dbu)}]

# A channel beside a macro holds 14 um of rows. The flow cuts rows short of
# every macro by the row halo, and half a micron more keeps the site grid
# from rounding the rows below 14 um.
set row_halo [expr {max($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]
set channel [expr {14.0 + 2 * $row_halo + 0.5}]
set edge_channel [expr {14.0 + $row_halo + 0.5}]

# ingress FIFO, one column centred on the core, pins east to the parser
set column_bottom [expr {$bottom + ($height - 224.0) / 2.0}]
place_column $ingress [expr {$left + $edge_channel}] $column_bottom MY

# Payload store in two columns facing the store channel, control-word banks
# back to back with banks 2 and 3, pins east to playout
set bin_height [expr {[[[lindex $bins 0] getMaster] getHeight] / double($dbu)}]
set store_bottom [expr {$bottom + $bin_height + $channel}]
place_column [lrange $payload 0 1] [expr {$left + 62.0}] $store_bottom MY
place_column [lrange $payload 2 3] [expr {$left + 117.0}] $store_bottom R0
place_column $control [expr {$left + 117.0 + $payload_width}] $store_bottom MY

# egress FIFO flush with the east edge, pins west to playout
place_column $egress [expr {$left + $width - $regfile_width}] [expr {$bottom + 84.0}] R0

# Power bins on the south edge as two facing pairs, with a channel inside
# each pair and another between the pairs for the clock pins
set middle [expr {$left + $width / 2.0}]
set pair_width [expr {2.0 * $bin_width + $channel}]
set west_pair [expr {$middle - $channel / 2.0 - $pair_width}]
set east_pair [expr {$middle + $channel / 2.0}]
place_column [lrange $bins 0 0] $west_pair $bottom MY
place_column [lrange $bins 1 1] [expr {$west_pair + $bin_width + $channel}] $bottom R0
place_column [lrange $bins 2 2] $east_pair $bottom MY
place_column [lrange $bins 3 3] [expr {$east_pair + $bin_width + $channel}] $bottom R0

# Keep cells 1 um off every macro's pin edge, so that the router can reach
# the M4 pins. Without it, global routing overflowed by one track in a few
# gcells along the pin edge of payload banks 2 and 3. The placer does not
# heed partial blockages, so this one is hard.
set pin_strip 1.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set strip [expr {round($pin_strip * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
  }
}
