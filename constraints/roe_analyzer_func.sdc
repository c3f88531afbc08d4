# roe_analyzer functional mode

set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fab_clk, synchronous 1:4 with core_clk
create_clock -name fab_clk -period 4000 [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# mac_clk
create_clock -name mac_clk -period 3103 [get_ports mac_clk]
set_clock_uncertainty -setup 93.1 [get_clocks mac_clk]
set_clock_uncertainty -hold 10 [get_clocks mac_clk]

# cpri_clk
create_clock -name cpri_clk -period 4069 [get_ports cpri_clk]
set_clock_uncertainty -setup 122.1 [get_clocks cpri_clk]
set_clock_uncertainty -hold 10 [get_clocks cpri_clk]

# Hold scan_mode low, so every clock_mux passes its functional clock and the
# reset synchronizers work.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low, so the scan flops load D and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only, so their own delays get
# a wider derate.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# MAC AXI4-Stream, west
set mac_reference [at_mean_arrival mac_clk]
set_input_delay {*}$mac_reference -max 1250 [get_ports mac_t*]
set_input_delay {*}$mac_reference -min 0 [get_ports mac_t*]

# CPRI word bus, east
set cpri_reference [at_mean_arrival cpri_clk]
set cpri_outputs [get_ports {cpri_data* cpri_valid cpri_bf_strobe cpri_hf_strobe}]
set_output_delay {*}$cpri_reference -max 2030 $cpri_outputs
set_output_delay {*}$cpri_reference -min 0 $cpri_outputs

# time of day, north
set_input_delay {*}$cpri_reference -max 1830 [get_ports tod_*]
set_input_delay {*}$cpri_reference -min 0 [get_ports tod_*]

# AHB-Lite slave, north
set fab_reference [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_reference -max 2000 $ahb_inputs
set_input_delay {*}$fab_reference -min 0 $ahb_inputs
set_output_delay {*}$fab_reference -max 2000 $ahb_outputs
set_output_delay {*}$fab_reference -min 0 $ahb_outputs

# test ports, 30% of the core_clk period
set core_reference [at_mean_arrival core_clk]
set test_inputs [get_ports {scan_in* scan_mode scan_en scan_clk}]
set_input_delay {*}$core_reference -max 300 $test_inputs
set_input_delay {*}$core_reference -min 0 $test_inputs
set_output_delay {*}$core_reference -max 300 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0 [get_ports scan_out*]

# resets, 30% of their own clock's period
set_input_delay {*}$core_reference -max 300 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_reference -max 1200 [get_ports fab_rst_n]
set_input_delay {*}$fab_reference -min 0 [get_ports fab_rst_n]
set_input_delay {*}$mac_reference -max 930.9 [get_ports mac_rst_n]
set_input_delay {*}$mac_reference -min 0 [get_ports mac_rst_n]
set_input_delay {*}$cpri_reference -max 1220.7 [get_ports cpri_rst_n]
set_input_delay {*}$cpri_reference -min 0 [get_ports cpri_rst_n]

# core_rst_n asserts asynchronously at the reset synchronizers. Bound it to one
# core_clk period, 300 ps of it outside.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]

# An asynchronous reset input has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# fab_rst_n, likewise bounded to one fab_clk period
set_max_delay 4000 -ignore_clock_latency -from [get_ports fab_rst_n]

# fab_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports fab_rst_n]

# mac_rst_n, likewise bounded to one mac_clk period
set_max_delay 3103 -ignore_clock_latency -from [get_ports mac_rst_n]

# mac_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports mac_rst_n]

# cpri_rst_n, likewise bounded to one cpri_clk period
set_max_delay 4069 -ignore_clock_latency -from [get_ports cpri_rst_n]

# cpri_rst_n, asynchronous, no hold check
set_false_path -hold -from [get_ports cpri_rst_n]

# mac_clk and core_clk are asynchronous. The ingress FIFO's Gray pointers and
# drop count cross through synchronizers, and its sideband flops are read only
# after the write pointer that covers them has been synchronized. Bound each
# path to one core_clk period, so that pointer bits arrive within one cycle of
# each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mac_clk] -to [get_clocks core_clk]

# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks mac_clk] -to [get_clocks core_clk]

# The ingress read pointer returns to mac_clk through a synchronizer, under
# the same bound for the same reason.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mac_clk]

# no hold between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mac_clk]

# cpri_clk and core_clk are asynchronous. The egress FIFO's write pointer
# crosses through a synchronizer, and its first-word sideband flops are read
# only behind that pointer. One core_clk period keeps the pointer bits within
# one cycle of each other.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cpri_clk]

# no hold between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cpri_clk]

# The egress FIFO's first-word marks and tags are written on core_clk, and the
# read side searches only entries behind the synchronized write pointer, so
# each is stable for a whole cpri_clk period before it is read. Bound them to
# that period.
set_max_delay 4069 -ignore_clock_latency -from [get_cells u_egress_fifo.entry_*] -to [get_clocks cpri_clk]

# The egress read pointer and missed count cross back to the core through
# synchronizers. The time-of-day flag crosses through a synchronizer, and the
# held time and frame number are read only after the flag toggles, while they
# stay constant for 64 cpri_clk cycles. One core_clk period bounds all of them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cpri_clk] -to [get_clocks core_clk]

# no hold between unrelated clocks
set_false_path -hold -from [get_clocks cpri_clk] -to [get_clocks core_clk]
