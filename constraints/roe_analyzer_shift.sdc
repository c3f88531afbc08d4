# roe_analyzer scan shift mode

set_units -time ps -capacitance fF

# scan_clk, into all four trees
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Hold scan_mode high, so every clock_mux passes scan_clk and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high, so the chains shift and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# every port, 30% of the scan_clk period
set scan_reference [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_reference -max 3000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 3000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]
