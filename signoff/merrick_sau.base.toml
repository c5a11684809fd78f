# Allowances that only the base revision needs

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[9]", "s_axi_wdata[8]", "s_axi_wstrb[1]"]
reason = "CTRL.FORMAT0 and CTRL.FORMAT1 read as zero in the base revision, and writes to them are ignored"
