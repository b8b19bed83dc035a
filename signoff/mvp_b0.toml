include = ["signoff/mvp.limits.toml", "signoff/mvp.power.toml"]
design = "$b0/design.json"
patience = 3

# Revision B0 of the 850 MHz block: the copy of the sources with the range check's, the
# partner rules' and the AVC repair's patches that b0-src writes, its synthesis, and its
# layout with the spare pool. -D b0=FOLDER judges another.
[vars]
b0 = "build/b0"
frozen = "build/flow"

[files]
synth = "$b0/synth/mvp_top.v"
def = "$b0/final/6_final.def"
gds = "$b0/final/6_final.gds"

[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the revision takes the slot of the 850 MHz design in the SoC: its outline, ports, pin placement and pin order are those of the frozen layout"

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
reason = "the scan chains are stitched by location after global placement and again in clock-tree order after the clock tree is built"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter two-flop synchronizers on clk"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the registers take every access as a whole 32-bit word and ignore the protection attributes"

[[allow]]
what = "unread_input"
names = ["m_axi_rdata[96]", "m_axi_rdata[97]", "m_axi_rdata[98]", "m_axi_rdata[99]", "m_axi_rdata[100]", "m_axi_rdata[101]", "m_axi_rdata[102]", "m_axi_rdata[103]", "m_axi_rdata[104]", "m_axi_rdata[105]", "m_axi_rdata[106]", "m_axi_rdata[107]", "m_axi_rdata[108]", "m_axi_rdata[109]", "m_axi_rdata[110]", "m_axi_rdata[111]", "m_axi_rdata[112]", "m_axi_rdata[113]", "m_axi_rdata[114]", "m_axi_rdata[115]", "m_axi_rdata[116]", "m_axi_rdata[117]", "m_axi_rdata[118]", "m_axi_rdata[119]", "m_axi_rdata[120]", "m_axi_rdata[121]", "m_axi_rdata[122]", "m_axi_rdata[123]", "m_axi_rdata[124]", "m_axi_rdata[125]", "m_axi_rdata[126]", "m_axi_rdata[127]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "a memory beat carries a 96-bit entry in its low bits, and register accesses are whole words"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]", "m_axi_arlen", "m_axi_awlen", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arcache", "m_axi_awcache", "m_axi_arprot", "m_axi_awprot", "m_axi_wdata[96]", "m_axi_wdata[97]", "m_axi_wdata[98]", "m_axi_wdata[99]", "m_axi_wdata[100]", "m_axi_wdata[101]", "m_axi_wdata[102]", "m_axi_wdata[103]", "m_axi_wdata[104]", "m_axi_wdata[105]", "m_axi_wdata[106]", "m_axi_wdata[107]", "m_axi_wdata[108]", "m_axi_wdata[109]", "m_axi_wdata[110]", "m_axi_wdata[111]", "m_axi_wdata[112]", "m_axi_wdata[113]", "m_axi_wdata[114]", "m_axi_wdata[115]", "m_axi_wdata[116]", "m_axi_wdata[117]", "m_axi_wdata[118]", "m_axi_wdata[119]", "m_axi_wdata[120]", "m_axi_wdata[121]", "m_axi_wdata[122]", "m_axi_wdata[123]", "m_axi_wdata[124]", "m_axi_wdata[125]", "m_axi_wdata[126]", "m_axi_wdata[127]"]
reason = "every burst is 16 INCR beats of 16 bytes at a 256-byte boundary with fixed attributes, and a beat's top 32 bits are zero"
