design = "design.json"
# about 150,000 placed cells: every tool gets four times its usual time
patience = 4

# axil_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

# The ECO judges the routed database through -D odb=...
[vars]
odb = "build/flow/results/asap7/eaw/base/6_final.odb"

[files]
synth = "build/flow/results/asap7/eaw/base/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/asap7/eaw/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test_mode gates on scan_out are added after floorplan and global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axil_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through a synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the responses are OKAY (0) or SLVERR (2) alone, so their low bit is always 0"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[20]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[25]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "no register has a field above bit 19, and these bits are 0 in the ID value 0x4541_5701 as well"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words at word addresses, and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no writable field lies above bit 19, so the top byte's strobe and the data bits above 19 are ignored on write"
