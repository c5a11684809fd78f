# Merrick-SAU top level
include = ["signoff/merrick_sau.limits.toml", "signoff/merrick_sau.$rev.toml"]
name = "merrick_sau-$rev"
design = "designs/merrick_sau.json"
patience = 3

[vars]
rev = "base"
# empty for the routed bank's views; "/placed" for the views of the placed bank (CI)
bank_views = ""

[files]
synth = "build/$rev/merrick_sau/1_synth.v"
odb = "build/$rev/merrick_sau/6_final.odb"
gds = "build/$rev/merrick_sau/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/merrick_sau.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/merrick_sau.shift.sdc"]

# SRAM macro inside each bank, with the project's behavioural model
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# hardened bank partition
[[macro]]
name = "sau_bank"
lef = "build/$rev/sau_bank$bank_views/sau_bank.lef"
gds = "build/$rev/sau_bank/6_final.gds"
lib = { slow = "build/$rev/sau_bank$bank_views/sau_bank_slow.lib", fast = "build/$rev/sau_bank$bank_views/sau_bank_fast.lib", typical = "build/$rev/sau_bank$bank_views/sau_bank_typical.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer on its own clock"

[power]
workload = "test=workload,seed=1"

# Scan chains are stitched by placement after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sau_bank/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, and the RTL ties scan_out low"

# Registers are 32-bit words at aligned offsets, and the AXI responses are OKAY or SLVERR only
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[1]", "s_axi_awaddr[0]", "s_axi_araddr[1]", "s_axi_araddr[0]"]
reason = "registers are 32-bit words at aligned offsets, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[31]", "s_axi_wdata[30]", "s_axi_wdata[29]", "s_axi_wdata[28]", "s_axi_wdata[27]", "s_axi_wdata[26]", "s_axi_wdata[25]", "s_axi_wdata[24]", "s_axi_wdata[23]", "s_axi_wdata[22]", "s_axi_wdata[21]", "s_axi_wdata[20]", "s_axi_wdata[19]", "s_axi_wdata[18]", "s_axi_wdata[17]", "s_axi_wdata[16]", "s_axi_wdata[15]", "s_axi_wdata[14]", "s_axi_wdata[13]", "s_axi_wdata[12]", "s_axi_wdata[11]", "s_axi_wdata[10]", "s_axi_wdata[7]", "s_axi_wdata[6]", "s_axi_wdata[5]", "s_axi_wstrb[3]", "s_axi_wstrb[2]"]
reason = "no register has a writable bit in these positions, so their data and byte strobes are ignored"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, never EXOKAY or DECERR, so bit 0 is always 0"
