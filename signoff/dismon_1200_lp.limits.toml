kind = "block"
kit = "asap7"
# release 2.1: the 1.2 GHz grade with its power and area recovered, the same function as release 1.1
# ceiling at twice the estimate of about 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power scaled from 1.0625 GHz to 1.2 GHz (x 1200 / 1062.5)
[power]
macro_mw.fakeram_256x128 = 2.83
macro_mw.fakeram7_256x32 = 1.13

# speed grade 1.2 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets as in release 1.0, in absolute time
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

# The bench counts pixels per cycle at 1.0625 GHz: 265.625 Mpixel/s there is
# 0.25 pixel a cycle, so 1.2 GHz x 32 lanes / 128 candidates = 300 Mpixel/s.
[[goal]]
figure = "mpixel_per_s_at_1200_mhz"
value = "bench_mpixel_per_s * 1200 / 1062.5"
min = 299.9

[[goal]]
figure = "bench_min_latency_min_cycles"
min = 13

[[goal]]
figure = "bench_max_latency_max_cycles"
max = 13

# the outline and pins of release 1.0: die 221.02 x 139.32 um
[[goal]]
figure = "die_area_um2"
max = 30793

# a recovery release uses no more power than release 2.0: 79.64 mW for the workload at TT (run r09)
[[goal]]
figure = "power_mw"
max = 79.6
