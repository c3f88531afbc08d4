# scan netlist writer

# write the stitched layout as a netlist for the shift simulation
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: $::env(SCAN_DB) written to $::env(SCAN_NETLIST)"
