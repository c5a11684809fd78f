# Merrick-SAU bank partition, 900 MHz grade
include = ["signoff/sau_bank_900.limits.toml"]
name = "sau_bank_900-$rev"
design = "designs/sau_bank_900.$rev.json"
patience = 2

[vars]
rev = "base"

[files]
synth = "build/${rev}_900/sau_bank/1_synth.v"
odb = "build/${rev}_900/sau_bank/6_final.odb"
gds = "build/${rev}_900/sau_bank/6_final.gds"

# The constraints take the grade's period from CLOCK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/sau_bank.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/sau_bank.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[power]
workload = "test=workload,seed=1"

# Port budgets of the partition, as shares of the period. The update port's only register is the
# landing slot, so the top's skid register, grant and broadcast spine take 68% of the cycle (755 ps);
# every other bank port is registered on both sides and gets 48% outside the bank.
[[timing.port]]
name = "upd*"
modes = ["func"]
input_pct = [0.0, 68.0]
output_pct = [0.0, 48.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 48.0]
output_pct = [0.0, 48.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan chains are stitched by location after placement. Synthesis ties scan_out low and leaves
# scan_in and scan_en unread, so both netlists are compared with the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

# The bank takes test_mode with the other scan controls, but it has no clock gate of its own
# (its gate sits at the top's clock root), so nothing inside it reads the pin.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan control pin of the partition; the bank's only clock gate is at the top's root"

# Scan chains are stitched by placement after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and the RTL ties scan_out low"

# The grade keeps the 800 MHz base bank's ports, pin shapes, pin order and outline, in both revisions
[frozen]
start = "build/base/sau_bank/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade keeps the outline and pins of the 800 MHz parts"
