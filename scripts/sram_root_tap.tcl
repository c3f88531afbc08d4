# SRAM clock pins on the tree roots

# Move the clock input of every SRAM pin's gate or tap buffer onto the net
# right after its clock mux, ahead of the whole tree. A broken copy for the
# skew over every sink.
read_db $::env(ROOT_LAYOUT)
set block [ord::get_db_block]

# Walk up from a net to the net that the cell after the clock mux drives
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set above [$input getNet]
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal] && [string match AO22* [[[$iterm getInst] getMaster] getName]]} {
        return $net
      }
    }
    set net $above
  }
  return ""
}

# Move each pin's gate or tap buffer. The macros' views mark their clock
# pins as signals, so the pins are found by name (clk, rclk, wclk).
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    set root [root_net $net]
    if {$driver eq "" || $root eq ""} {
      puts "sram_root_tap: no tree root above [$inst getName]/[[$iterm getMTerm] getName]"
      exit 1
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    $driver setDoNotTouch 0
    [$input getNet] setDoNotTouch 0
    $root setDoNotTouch 0
    $input disconnect
    $input connect $root
    incr moved
  }
}
if {$moved == 0} {
  puts "sram_root_tap: no SRAM clock pin found"
  exit 1
}
puts "sram_root_tap: $moved SRAM clock pins moved onto their tree roots"
write_db $::env(ROOT_OUTPUT)
