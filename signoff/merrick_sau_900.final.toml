# Settings that only the final revision of the 900 MHz grade needs

# hardened bank partition
[[macro]]
name = "sau_bank"
lef = "build/final_900/sau_bank$bank_views/sau_bank.lef"
gds = "build/final_900/sau_bank/6_final.gds"
lib = { slow = "build/final_900/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/final_900/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/final_900/sau_bank$bank_views/sau_bank_typical.lib" }
