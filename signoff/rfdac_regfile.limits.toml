# rfdac_regfile: the specification's limits for the derivative whose
# cell-error tables are held in register files, with the function and
# latency of release 1.1
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; this is the ceiling
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# each lane's cell-error table is four fakeregfile_64x64 read together on
# every cycle, so the stated 5 mW of its 64x256 SRAM is shared by the four;
# the droop table keeps its SRAM
macro_mw = { fakeregfile_64x64 = 1.25, fakeram_256x64 = 3.0 }

# clocks
[[timing.clock]]
name = ["clk_dac", "lane_*_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_rx"]
modes = ["func"]
period_ns = 1.017
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# virtual and generated clocks not named above
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# clock inputs, every mode
[[timing.port]]
name = ["clk_dac", "clk_rx", "clk_cfg"]
driver = "BUFx4_ASAP7_75t_R"

# functional interfaces
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rx_in"]
modes = ["func"]
input_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["rx_out"]
modes = ["func"]
output_ns = [0.0, 0.52]
load_ff = 5.0

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# each data bit within 35 ps of its lane clock's half-period point
[[timing.port]]
name = ["lane_*_data"]
modes = ["func"]
output_ns = [0.035, -0.035]
against = "pin"
load_ff = 5.0

# resets, scan ports and lane clocks in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift, against the 10 ns scan clock
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput: two codes per array per clk_dac cycle, 2.125 GS/s
[[goal]]
figure = "array_rate_gsps"
value = "bench_array_samples_per_cycle / period_clk_dac_ns"
min = 2.125

# latency from the input register to the pins, fixed, and the same 17
# cycles as the standard block so that one SoC setting serves both
[[goal]]
figure = "bench_max_latency_cycles"
min = 17
max = 17

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# 1.6:1 outline from 50% starting utilization: release 1.0's 5,503.5 um2 of
# cells and the derivative's 6,554.2 um2 of macros need a core of about
# 24,100 um2; the nearest die whose height is a multiple of 2.16 um is
# 200.448 by 125.280 um, with a core of 24,413 um2 (49.5%)
[[goal]]
figure = "die_area_um2"
max = 25120
