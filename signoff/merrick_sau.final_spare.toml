# Settings of the final spare base top

# The final revision reads the format bits of CTRL, so it needs no allowance beyond the common ones.

# The spare base keeps the 800 MHz base top's outline and pins
[frozen]
start = "build/base/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base must keep the outline, pin shapes and pin order of the 800 MHz base top"

# hardened bank partition, the spare base bank of the revision
[[macro]]
name = "sau_bank"
lef = "build/final_spare/sau_bank$bank_views/sau_bank.lef"
gds = "build/final_spare/sau_bank/6_final.gds"
lib = { slow = "build/final_spare/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final_spare/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final_spare/sau_bank$bank_views/sau_bank_typical.lib" }
