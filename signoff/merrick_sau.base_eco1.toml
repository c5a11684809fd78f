# Settings of ECO 1 on the routed 1.0 top of the base revision

# CTRL.FORMAT0 and CTRL.FORMAT1 stay unread in the base revision
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[9]", "s_axi_wdata[8]", "s_axi_wstrb[1]"]
reason = "CTRL.FORMAT0 and CTRL.FORMAT1 read as zero in the base revision, and writes to them are ignored"

# The ECO changes the routed 1.0 top and keeps everything but the changed logic
[frozen]
start = "build/base/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_6650_", "_6651_", "_6652_", "_6653_", "_7136_", "_7137_"]
reason = "ECO 1 adds its logic and hold buffers in free sites of the routed 1.0 top and moves no 1.0 cell; the gates under except are the 1.0 next-state logic of CLEAR_ON_DRAIN and the read data of ID[12], which the ECO replaces and removes"

# Size of the change
# The figures are those of the deterministic ECO stage (runs/2026-12-20-eco1.rst): 17 cells of new
# logic and 27 hold buffers (22 func, 5 shift), 6 replaced 1.0 gates, and the nets of the new
# and replaced pins plus those that the router moved beside them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 150

# hardened bank partition, the 1.0 bank of the base revision, unchanged by the ECO
[[macro]]
name = "sau_bank"
lef = "build/base/sau_bank$bank_views/sau_bank.lef"
gds = "build/base/sau_bank/6_final.gds"
lib = { slow = "build/base/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/base/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/base/sau_bank$bank_views/sau_bank_typical.lib" }
