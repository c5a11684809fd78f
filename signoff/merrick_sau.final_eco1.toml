# Settings of ECO 1 on the routed 1.0 top of the final revision

# The ECO changes the routed 1.0 top and keeps everything but the changed logic
[frozen]
start = "build/final/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_6699_", "_6700_", "_6701_", "_6702_", "_7220_", "_7221_", "_7222_", "_7224_", "_7225_", "_7349_", "_7350_"]
reason = "ECO 1 adds its logic and hold buffers in free sites of the routed 1.0 top and moves no 1.0 cell; the gates under except are the 1.0 next-state logic of CLEAR_ON_DRAIN, FORMAT0, FORMAT1 and the read data of ID[12], which the ECO replaces and removes"

# Size of the change
# The figures are those of the deterministic ECO stage (runs/2026-12-20-eco1.rst): 22 cells of new
# logic and 21 hold buffers (8 func, 13 shift), 11 replaced 1.0 gates, and the nets of the new
# and replaced pins plus those that the router moved beside them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 43

[[goal]]
figure = "cells_removed"
max = 11

[[goal]]
figure = "nets_rerouted"
max = 179

# hardened bank partition, the 1.0 bank of the final revision, unchanged by the ECO
[[macro]]
name = "sau_bank"
lef = "build/final/sau_bank$bank_views/sau_bank.lef"
gds = "build/final/sau_bank/6_final.gds"
lib = { slow = "build/final/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final/sau_bank$bank_views/sau_bank_typical.lib" }
