# Settings of the metal-only ECO 1 on the routed spare base top of the final revision

# The ECO rewires the routed spare base on M1 to M4 and keeps its cells, fill and upper masks
[frozen]
start = "build/final_spare/merrick_sau/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "ECO 1 is a metal-only change of the spare base: its new logic and hold repair are spare gates of the spare base, the replaced 1.0 gates stay in place with their inputs on a spare tie net, no cell or filler is added, removed, moved or resized, and the new wiring is routed on M1 to M4 with every other wire held, so M5 to M9 and V4 to V8 are the spare base's masks"

# Size of the change
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The nets of the new and cut pins, with room for the router's neighbours, as ECO 1's bound
[[goal]]
figure = "nets_rerouted"
max = 150

# hardened bank partition, the spare base bank of the final revision, unchanged by the ECO
[[macro]]
name = "sau_bank"
lef = "build/final_spare/sau_bank$bank_views/sau_bank.lef"
gds = "build/final_spare/sau_bank/6_final.gds"
lib = { slow = "build/final_spare/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final_spare/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final_spare/sau_bank$bank_views/sau_bank_typical.lib" }
