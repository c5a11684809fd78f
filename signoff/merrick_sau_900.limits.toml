kind = "block"
kit = "asap7"
cells = 12000

# The 900 MHz grade: the 800 MHz part's limits with the faster clocks. Port delays keep the 800 MHz
# part's shares of the period (lanes 500 of 1,250 ps, stream port 560 of 1,250 ps, AXI 1.2 of 2.5 ns),
# since the stream buffers, the stream register file and the AXI interconnect run on the same faster
# clocks. The static drop budget of 2% per rail is shared 0.7% in a bank and 1.3% at the top.
[limits]
ir_drop_pct = 1.3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = "upd*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sp_*"
modes = ["func"]
input_pct = [0.0, 44.8]
output_pct = [0.0, 44.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0.0, 48.0]
output_pct = [0.0, 48.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_sustained_updates_per_cycle"
min = 1.8

[[goal]]
figure = "bench_peak_updates_per_cycle"
min = 2.0

[[goal]]
figure = "bench_drain_cycles"
max = 256

# The outline of the 800 MHz part
[[goal]]
figure = "die_area_um2"
max = 17158
