# Pegmatite-RoE sign-off limits, from the requirements of 2026-12-24

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; twice that as a ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static IR drop
[power.macro_mw]
fakeram7_256x256 = 1.5
fakeram_256x128 = 0.8
fakeram_256x64 = 0.5
fakeregfile_64x64 = 0.5

# functional clocks: setup uncertainty 3% of each period, hold 10 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "mac_clk"
modes = ["func"]
period_ns = 3.103
uncertainty_ns = [0.010, 0.0931]

[[timing.clock]]
name = "cpri_clk"
modes = ["func"]
period_ns = 4.069
uncertainty_ns = [0.010, 0.1221]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz on one test clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.010, 0.300]

# west edge: MAC AXI4-Stream
[[timing.port]]
name = ["mac_t*"]
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# east edge: CPRI word bus
[[timing.port]]
name = ["cpri_data*", "cpri_valid", "cpri_bf_strobe", "cpri_hf_strobe"]
modes = ["func"]
output_ns = [0.0, 2.03]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# north edge: time of day
[[timing.port]]
name = ["tod_*"]
modes = ["func"]
input_ns = [0.0, 1.83]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# north edge: AHB-Lite
[[timing.port]]
name = ["ahb_h*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# egress throughput from the workload run of the testbench
[[goal]]
figure = "bench_egress_mbps"
min = 62900.0

[[goal]]
figure = "bench_egress_gap_cycles"
max = 0.0

# outline at RTL freeze: 54% starting utilization, 1.3 tall by 1 wide
[[goal]]
figure = "die_area_um2"
max = 59700.0

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.28
max = 1.32
