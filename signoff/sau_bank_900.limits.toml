kind = "block"
kit = "asap7"
cells = 21000

# The 900 MHz grade of the bank partition; its share of the 2% static drop is 0.7%
[limits]
ir_drop_pct = 0.7

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[routing]
top_layer = "M7"
