# The power sources (bump feed points) come from the grid stage, which checks
# that the committed file equals the grid it draws.
include = ["signoff/periyar_top.limits.toml", "signoff/periyar_top.power.toml"]
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[vars]
out = "build/periyar_top"
slice = "build/periyar_slice"

[files]
synth = "$out/1_synth.v"
odb = "$out/6_final.odb"
gds = "$out/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/periyar_top/func.sdc"]

[[mode]]
name = "slices_off"
sdc = ["constraints/periyar_top/slices_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/periyar_top/shift.sdc"]

[[timing.port]]
name = "scan_*"
modes = ["func", "slices_off"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.392]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "periyar_slice"
lef = "$slice/periyar_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/periyar_slice_ss.lib", typical = "$slice/periyar_slice_tt.lib", fast = "$slice/periyar_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "slices_off"]
reason = "each reset pin is released through its own two-flop synchronizer in the clock domain it resets"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the top's two chains, with the lockup latch of chain 17, after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_17_axi_clk"]
reason = "lockup latch of scan chain 17 between its clk and axi_clk flops, clocked with clk and open while clk is low, so the first axi_clk flop keeps its bit through the skew between the two trees in shift (specification, clocking)"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the registers are word-aligned and their writable fields lie in bits 11 to 0 (interface document, registers), so the byte offset, the protection type, write data bits 31 to 12 and their byte strobes carry nothing"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the engine answers OKAY or SLVERR only (interface, registers), so bit 0 of each response is always 0"
