# Settings of the base spare base top

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[9]", "s_axi_wdata[8]", "s_axi_wstrb[1]"]
reason = "CTRL.FORMAT0 and CTRL.FORMAT1 read as zero in the base revision, and writes to them are ignored"

# The spare base keeps the 800 MHz base top's outline and pins
[frozen]
start = "build/base/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare base must keep the outline, pin shapes and pin order of the 800 MHz base top"

# hardened bank partition, the spare base bank of the revision
[[macro]]
name = "sau_bank"
lef = "build/base_spare/sau_bank$bank_views/sau_bank.lef"
gds = "build/base_spare/sau_bank/6_final.gds"
lib = { slow = "build/base_spare/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/base_spare/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/base_spare/sau_bank$bank_views/sau_bank_typical.lib" }
