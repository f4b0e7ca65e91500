# the compact derivative's top at 1.125 GHz, laid out anew from release 2.2's sources in a smaller outline
include = "signoff/hzf_top_compact.limits.toml"
name = "hzf_top_compact"
design = "designs/hzf_top_compact.json"

# axi_clk is core_clk divided by two outside the block, rising edges aligned; the SDC times them together
related_clocks = [["core_clk", "axi_clk"]]

# the routed partition's views; an early run before routing points these at the placed abstracts
[vars]
part_view = "build/hzf_part_compact/6_final"
part_view_slow = "build/hzf_part_compact/6_final_SS.lib"
part_view_typical = "build/hzf_part_compact/6_final_TT.lib"
part_view_fast = "build/hzf_part_compact/6_final_FF.lib"

[files]
synth = "build/hzf_top_compact/1_synth.v"
def = "build/hzf_top_compact/6_final.def"
gds = "build/hzf_top_compact/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "hzf_part"
lef = "$part_view.lef"
gds = "build/hzf_part_compact/6_final.gds"
lib = { slow = "$part_view_slow", typical = "$part_view_typical", fast = "$part_view_fast" }

[[mode]]
name = "func"
sdc = ["constraints/hzf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzf_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hzf_top_capture.sdc"]

# the scan ports are timed in the functional mode too, at the test share of the core period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.3555]
output_ns = [0.0, 0.3555]


[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stage1"]
reason = "raw AXI reset into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
reason = "raw core reset into its two-flop synchronizer"

# the first entry that matches takes a crossing, so the core_rst_n synchroniser entry above stays ahead of these
[[crossing]]
scheme = "other"
from = ["u_core_reset_sync.stage2"]
to = ["u_part*.core_rst_n"]
modes = ["func"]
reason = "synchronized core reset, a core_clk path timed in full by the SDC; inside the partition it reaches the link domain only through the partition's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["link*_rst_n"]
to = ["u_part*.link_rst_n"]
modes = ["func"]
reason = "raw link reset passed straight to its partition, which synchronizes it in its link and its core domain; bounded to one core period by the SDC"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "raw core reset; with test_mode at 0 the reset synchronizer's bypass passes only stage2, but synthesis maps that mux to an OA222 whose consensus term (core_rst_n or stage2) keeps a structural arc from the port; bounded to one core period by the SDC"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains are added by the placement stage"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain passes between the flops of two clock roots; they feed only the next flop's scan input"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register slave answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no register holds write data in bytes 2 and 3, so those data bits and their strobes are ignored"

# release 2.2's ports in a new outline
[frozen]
start = "build/hzf_top_1250_eco/6_final.def"
keep = ["ports"]
reason = "the compact top must keep release 2.2's ports, while its pins, outline and placement are new, since both levels are laid out again from synthesis in a smaller outline"

# faults for the project's own scripts on the compact top
[[fault]]
name = "lockup_latch_bypassed"
build = "python3 tests/faults/bypass_lockup.py build/hzf_top_compact/6_final.v"
command = "scripts/check_scan hzf_top_compact --netlist build/hzf_top_compact/6_final.v --chains build/hzf_top_compact/scan_chains.txt"
says = "has no lockup latch"
needs = ["build/hzf_top_compact/6_final.v", "build/hzf_top_compact/scan_chains.txt"]
