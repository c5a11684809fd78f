# Settings of ECO 1 on the routed 1.0 top of the final revision

# The ECO changes the routed 1.0 top and keeps everything but the changed logic
[frozen]
start = "build/final/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds its logic and hold buffers in free sites of the routed 1.0 top and moves no 1.0 cell"

# hardened bank partition, the 1.0 bank of the final revision, unchanged by the ECO
[[macro]]
name = "sau_bank"
lef = "build/final/sau_bank$bank_views/sau_bank.lef"
gds = "build/final/sau_bank/6_final.gds"
lib = { slow = "build/final/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final/sau_bank$bank_views/sau_bank_typical.lib" }
