# Settings of ECO 1 on the routed 1.0 top of the final revision

# The ECO changes the routed 1.0 top and keeps everything but the changed logic
[frozen]
start = "build/final/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_6261_", "_6262_", "_6263_", "_6421_", "_6422_", "_6423_", "_6426_", "_6428_", "_6429_", "_6430_", "_6431_", "_6432_", "_6433_", "_6434_", "_6435_", "_6451_", "_6452_", "_6453_", "_6454_", "_6455_", "_6456_", "_6457_", "_6458_", "_6459_", "_6460_", "_6461_", "_6462_", "_6699_", "_6700_", "_6701_", "_6702_", "_7220_", "_7221_", "_7222_", "_7224_", "_7225_", "_7270_", "_7321_", "_7322_", "_7323_", "_7324_", "_7328_", "_7329_", "_7330_", "_7349_", "_7350_", "_7526_", "_7528_", "_7529_", "_7530_", "_7531_", "_7532_", "_7533_", "_7534_", "_7535_", "_7536_", "_7537_", "_7538_", "_7539_", "_7540_", "_7541_", "_7542_", "_7543_", "_7544_"]
reason = "ECO 1 and the drain reset fix add their logic and hold buffers in free sites of the routed 1.0 top and move no 1.0 cell; the gates under except are the 1.0 logic of the register and clock gate inputs that they change (CTRL fields and the read data of ID[12], the drain FIFO's count, write select and entry gates, sp_out_valid and sp_out_last, and the crossbar's registered credit returns), which the ECO replaces and removes"

# Size of the change
# The figures are those of the deterministic ECO stage with the drain reset fix
# (runs/2026-12-22-drain-reset.rst): 112 cells of new logic and 21 hold buffers, 64 replaced
# 1.0 gates, and the nets of the new and replaced pins plus those that the router moved beside them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 133

[[goal]]
figure = "cells_removed"
max = 64

[[goal]]
figure = "nets_rerouted"
max = 422

# hardened bank partition, the 1.0 bank of the final revision, unchanged by the ECO
[[macro]]
name = "sau_bank"
lef = "build/final/sau_bank$bank_views/sau_bank.lef"
gds = "build/final/sau_bank/6_final.gds"
lib = { slow = "build/final/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final/sau_bank$bank_views/sau_bank_typical.lib" }
