# Allowances that only the base revision of the 900 MHz grade needs

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[9]", "s_axi_wdata[8]", "s_axi_wstrb[1]"]
reason = "CTRL.FORMAT0 and CTRL.FORMAT1 read as zero in the base revision, and writes to them are ignored"

# hardened bank partition
[[macro]]
name = "sau_bank"
lef = "build/base_900/sau_bank$bank_views/sau_bank.lef"
gds = "build/base_900/sau_bank/6_final.gds"
lib = { slow = "build/base_900/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/base_900/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/base_900/sau_bank$bank_views/sau_bank_typical.lib" }
