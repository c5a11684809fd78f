# Settings that only the final revision needs

# The final revision reads the format bits of CTRL, so it needs no allowance beyond the common ones.

# Both revisions share one outline and pin placement, so the final top keeps the base top's ports,
# pin shapes, pin order and outline.
[frozen]
start = "build/base/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision must keep the base revision's outline and pins"

# hardened bank partition
[[macro]]
name = "sau_bank"
lef = "build/final/sau_bank$bank_views/sau_bank.lef"
gds = "build/final/sau_bank/6_final.gds"
lib = { slow = "build/final/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final/sau_bank$bank_views/sau_bank_typical.lib" }
