include = "signoff/eaw.limits.toml"
design = "design.json"
# about 150,000 placed cells: every tool gets four times its usual time
patience = 4

# axil_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/flow/results/asap7/eaw/base/1_2_yosys.v"
odb = "build/flow/results/asap7/eaw/base/6_final.odb"
gds = "build/flow/results/asap7/eaw/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/eaw_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eaw_shift.sdc"]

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
