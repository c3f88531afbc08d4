# scan flop swap

# Replace each plain flop by the scan flop of the same edge and drive, with SE
# on scan_en. SI joins D until the chains are stitched, so that no endpoint
# is left unconstrained and the flop still loads what a chain would.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[123]_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regexp {^DFF([HL])QNx([123])_} [[$inst getMaster] getName] -> edge drive
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_L]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"

# Count what is left unswapped, so that a missing scan twin is seen.
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master]} {
    incr plain
    puts "scan_swap: [$inst getName] has no scan twin ($master)"
  }
}
if {$plain} {
  error "scan_swap: $plain flops left without a scan twin"
}

# Free scan_en in the flow's constraints, so that placement buffers its
# fanout. The mode constraints still hold it by case analysis.
unset_case_analysis [get_ports scan_en]
