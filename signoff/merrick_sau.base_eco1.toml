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
except = ["_6200_", "_6201_", "_6202_", "_6383_", "_6384_", "_6385_", "_6388_", "_6390_", "_6391_", "_6392_", "_6393_", "_6394_", "_6395_", "_6396_", "_6397_", "_6413_", "_6414_", "_6415_", "_6416_", "_6417_", "_6418_", "_6419_", "_6420_", "_6421_", "_6422_", "_6423_", "_6424_", "_6650_", "_6651_", "_6652_", "_6653_", "_7136_", "_7137_", "_7182_", "_7232_", "_7233_", "_7234_", "_7235_", "_7239_", "_7240_", "_7241_", "_7430_", "_7431_", "_7432_", "_7433_", "_7434_", "_7435_", "_7436_", "_7437_", "_7438_"]
reason = "ECO 1 and the drain reset fix add their logic and hold buffers in free sites of the routed 1.0 top and move no 1.0 cell; the gates under except are the 1.0 logic of the register and clock gate inputs that they change (CTRL fields and the read data of ID[12], the drain FIFO's count, write select and entry gates, sp_out_valid and sp_out_last, and the crossbar's registered credit returns), which the ECO replaces and removes"

# Size of the change
# The figures are those of the deterministic ECO stage with the drain reset fix
# (runs/2026-12-22-drain-reset.rst): 113 cells of new logic and 28 hold buffers, 50 replaced
# 1.0 gates, and the nets of the new and replaced pins plus those that the router moved beside them.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 141

[[goal]]
figure = "cells_removed"
max = 50

[[goal]]
figure = "nets_rerouted"
max = 376

# hardened bank partition, the 1.0 bank of the base revision, unchanged by the ECO
[[macro]]
name = "sau_bank"
lef = "build/base/sau_bank$bank_views/sau_bank.lef"
gds = "build/base/sau_bank/6_final.gds"
lib = { slow = "build/base/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/base/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/base/sau_bank$bank_views/sau_bank_typical.lib" }
