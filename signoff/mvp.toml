include = ["signoff/mvp.limits.toml", "signoff/mvp.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/mvp_top.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mvp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvp_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter two-flop synchronizers on clk"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the registers take every access as a whole 32-bit word and ignore the protection attributes"
