kind = "block"
kit = "asap7"
# release 3.0: the UHD derivative, lines of up to 3840 pixels in 256x256 line SRAMs, at 1.0625 GHz
# ceiling at twice the estimate of about 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Per 16 columns a 256x256 line SRAM takes sixteen 256-bit reads and one write, and a 256x128
# sixteen 128-bit reads and two writes: 1.89 times the bits, so 2.5 mW x 1.89 = 4.72 mW, taken as 5 mW.
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_256x32 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_disp_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "m_axis_rpt_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# 1.0625 GHz x 32 lanes / 128 candidates, against 248.8 Mpixel/s of 2160p30 active video
[[goal]]
figure = "bench_mpixel_per_s"
min = 265.6

[[goal]]
figure = "bench_min_latency_min_cycles"
min = 13

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 13
