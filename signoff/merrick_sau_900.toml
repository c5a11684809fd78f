# Merrick-SAU top level, 900 MHz grade
include = ["signoff/merrick_sau_900.limits.toml", "signoff/merrick_sau_900.$rev.toml"]
name = "merrick_sau_900-$rev"
design = "designs/merrick_sau_900.$rev.json"
patience = 3

[vars]
rev = "base"
# empty for the routed bank's views; "/placed" for the views of the placed bank (CI)
bank_views = ""

[files]
synth = "build/${rev}_900/merrick_sau/1_synth.v"
odb = "build/${rev}_900/merrick_sau/6_final.odb"
gds = "build/${rev}_900/merrick_sau/6_final.gds"

# The constraints take the grade's period from CLOCK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/merrick_sau.func.sdc"]
vars = { CLOCK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/merrick_sau.shift.sdc"]

# SRAM macro inside each bank, with the project's behavioural model
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]


[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer on its own clock"

[power]
workload = "test=workload,seed=1"
# Feed points under 16 um bumps on a 25 um grid of alternating rails, on the M9 straps. The lines
# below are written by scripts/bump_points.tcl (make bump-points) from the top's grid.
sources.VDD = [["M9", 23.980, 8.570], ["M9", 23.980, 16.070], ["M9", 23.980, 23.570], ["M9", 18.580, 8.570], ["M9", 18.580, 16.070], ["M9", 18.580, 23.570], ["M9", 13.180, 8.570], ["M9", 13.180, 16.070], ["M9", 13.180, 23.570], ["M9", 23.980, 58.570], ["M9", 23.980, 66.070], ["M9", 23.980, 73.570], ["M9", 18.580, 58.570], ["M9", 18.580, 66.070], ["M9", 18.580, 73.570], ["M9", 13.180, 58.570], ["M9", 13.180, 66.070], ["M9", 13.180, 73.570], ["M9", 23.980, 108.570], ["M9", 23.980, 116.070], ["M9", 23.980, 123.570], ["M9", 18.580, 108.570], ["M9", 18.580, 116.070], ["M9", 18.580, 123.570], ["M9", 13.180, 108.570], ["M9", 13.180, 116.070], ["M9", 13.180, 123.570], ["M9", 45.580, 33.570], ["M9", 45.580, 41.070], ["M9", 45.580, 48.570], ["M9", 40.180, 33.570], ["M9", 40.180, 41.070], ["M9", 40.180, 48.570], ["M9", 34.780, 33.570], ["M9", 34.780, 41.070], ["M9", 34.780, 48.570], ["M9", 45.580, 83.570], ["M9", 45.580, 91.070], ["M9", 45.580, 98.570], ["M9", 40.180, 83.570], ["M9", 40.180, 91.070], ["M9", 40.180, 98.570], ["M9", 34.780, 83.570], ["M9", 34.780, 91.070], ["M9", 34.780, 98.570], ["M9", 45.580, 133.570], ["M9", 45.580, 141.070], ["M9", 45.580, 148.570], ["M9", 40.180, 133.570], ["M9", 40.180, 141.070], ["M9", 40.180, 148.570], ["M9", 34.780, 133.570], ["M9", 34.780, 141.070], ["M9", 34.780, 148.570], ["M9", 72.580, 8.570], ["M9", 72.580, 16.070], ["M9", 72.580, 23.570], ["M9", 67.180, 8.570], ["M9", 67.180, 16.070], ["M9", 67.180, 23.570], ["M9", 61.780, 8.570], ["M9", 61.780, 16.070], ["M9", 61.780, 23.570], ["M9", 72.580, 58.570], ["M9", 72.580, 66.070], ["M9", 72.580, 73.570], ["M9", 67.180, 58.570], ["M9", 67.180, 66.070], ["M9", 67.180, 73.570], ["M9", 61.780, 58.570], ["M9", 61.780, 66.070], ["M9", 61.780, 73.570], ["M9", 72.580, 108.570], ["M9", 72.580, 116.070], ["M9", 72.580, 123.570], ["M9", 67.180, 108.570], ["M9", 67.180, 116.070], ["M9", 67.180, 123.570], ["M9", 61.780, 108.570], ["M9", 61.780, 116.070], ["M9", 61.780, 123.570], ["M9", 99.580, 33.570], ["M9", 99.580, 41.070], ["M9", 99.580, 48.570], ["M9", 94.180, 33.570], ["M9", 94.180, 41.070], ["M9", 94.180, 48.570], ["M9", 88.780, 33.570], ["M9", 88.780, 41.070], ["M9", 88.780, 48.570], ["M9", 99.580, 83.570], ["M9", 99.580, 91.070], ["M9", 99.580, 98.570], ["M9", 94.180, 83.570], ["M9", 94.180, 91.070], ["M9", 94.180, 98.570], ["M9", 88.780, 83.570], ["M9", 88.780, 91.070], ["M9", 88.780, 98.570], ["M9", 99.580, 133.570], ["M9", 99.580, 141.070], ["M9", 99.580, 148.570], ["M9", 94.180, 133.570], ["M9", 94.180, 141.070], ["M9", 94.180, 148.570], ["M9", 88.780, 133.570], ["M9", 88.780, 141.070], ["M9", 88.780, 148.570]]
sources.VSS = [["M9", 21.280, 33.570], ["M9", 21.280, 41.070], ["M9", 21.280, 48.570], ["M9", 15.880, 33.570], ["M9", 15.880, 41.070], ["M9", 15.880, 48.570], ["M9", 10.480, 33.570], ["M9", 10.480, 41.070], ["M9", 10.480, 48.570], ["M9", 21.280, 83.570], ["M9", 21.280, 91.070], ["M9", 21.280, 98.570], ["M9", 15.880, 83.570], ["M9", 15.880, 91.070], ["M9", 15.880, 98.570], ["M9", 10.480, 83.570], ["M9", 10.480, 91.070], ["M9", 10.480, 98.570], ["M9", 21.280, 133.570], ["M9", 21.280, 141.070], ["M9", 21.280, 148.570], ["M9", 15.880, 133.570], ["M9", 15.880, 141.070], ["M9", 15.880, 148.570], ["M9", 10.480, 133.570], ["M9", 10.480, 141.070], ["M9", 10.480, 148.570], ["M9", 48.280, 8.570], ["M9", 48.280, 16.070], ["M9", 48.280, 23.570], ["M9", 42.880, 8.570], ["M9", 42.880, 16.070], ["M9", 42.880, 23.570], ["M9", 37.480, 8.570], ["M9", 37.480, 16.070], ["M9", 37.480, 23.570], ["M9", 48.280, 58.570], ["M9", 48.280, 66.070], ["M9", 48.280, 73.570], ["M9", 42.880, 58.570], ["M9", 42.880, 66.070], ["M9", 42.880, 73.570], ["M9", 37.480, 58.570], ["M9", 37.480, 66.070], ["M9", 37.480, 73.570], ["M9", 48.280, 108.570], ["M9", 48.280, 116.070], ["M9", 48.280, 123.570], ["M9", 42.880, 108.570], ["M9", 42.880, 116.070], ["M9", 42.880, 123.570], ["M9", 37.480, 108.570], ["M9", 37.480, 116.070], ["M9", 37.480, 123.570], ["M9", 69.880, 33.570], ["M9", 69.880, 41.070], ["M9", 69.880, 48.570], ["M9", 64.480, 33.570], ["M9", 64.480, 41.070], ["M9", 64.480, 48.570], ["M9", 69.880, 83.570], ["M9", 69.880, 91.070], ["M9", 69.880, 98.570], ["M9", 64.480, 83.570], ["M9", 64.480, 91.070], ["M9", 64.480, 98.570], ["M9", 69.880, 133.570], ["M9", 69.880, 141.070], ["M9", 69.880, 148.570], ["M9", 64.480, 133.570], ["M9", 64.480, 141.070], ["M9", 64.480, 148.570], ["M9", 96.880, 8.570], ["M9", 96.880, 16.070], ["M9", 96.880, 23.570], ["M9", 91.480, 8.570], ["M9", 91.480, 16.070], ["M9", 91.480, 23.570], ["M9", 86.080, 8.570], ["M9", 86.080, 16.070], ["M9", 86.080, 23.570], ["M9", 96.880, 58.570], ["M9", 96.880, 66.070], ["M9", 96.880, 73.570], ["M9", 91.480, 58.570], ["M9", 91.480, 66.070], ["M9", 91.480, 73.570], ["M9", 86.080, 58.570], ["M9", 86.080, 66.070], ["M9", 86.080, 73.570], ["M9", 96.880, 108.570], ["M9", 96.880, 116.070], ["M9", 96.880, 123.570], ["M9", 91.480, 108.570], ["M9", 91.480, 116.070], ["M9", 91.480, 123.570], ["M9", 86.080, 108.570], ["M9", 86.080, 116.070], ["M9", 86.080, 123.570]]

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

# The grade keeps the 800 MHz base top's ports, pin shapes, pin order and outline, in both revisions
[frozen]
start = "build/base/merrick_sau/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 MHz grade keeps the outline and pins of the 800 MHz parts"
