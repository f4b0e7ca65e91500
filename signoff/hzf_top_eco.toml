# release 1.2: the die bypass, made by the ECO stage on release 1.1's routed top (eco/eco.mk)
include = ["signoff/hzf_top.limits.toml", "signoff/hzf_top_eco.frozen.toml"]
name = "hzf_top_eco"
design = "designs/hzf_top_eco.json"

# axi_clk is core_clk divided by two outside the block, rising edges aligned; the SDC times them together
related_clocks = [["core_clk", "axi_clk"]]

# the routed partition's views; an early run before routing points these at the placed abstracts
[vars]
part_view = "build/hzf_part/6_final"
part_view_slow = "build/hzf_part/6_final_SS.lib"
part_view_typical = "build/hzf_part/6_final_TT.lib"
part_view_fast = "build/hzf_part/6_final_FF.lib"

[files]
synth = "build/hzf_top_eco/1_synth.v"
def = "build/hzf_top_eco/6_final.def"
gds = "build/hzf_top_eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "hzf_part"
lef = "$part_view.lef"
gds = "build/hzf_part/6_final.gds"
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

# the ECO starts from release 1.1's routed and filled top, read from its DEF because sign-off can't read the layout tool's database
[frozen]
start = "build/hzf_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2 changes the top by an ECO on release 1.1's routed database. The excepted cells are the patch's seven new scan flops, which hang on the clock leaves of the register slave's flops beside them, and the gates of release 1.1 that the rewired pins left without a load. No clock cell is added or changed."

# The ECO's own bounds, set from the patch on release 1.1's first layout, before its first layout run. That patch
# brought 280 cells (7 scan flops, 270 gates of the cones of 8 rewired pins and 3 port buffers), so at most as many
# repair and hold cells again are allowed. Those 8 pins' cones held 387 cells in that routed netlist, which bounds
# the gates removed. Every added cell's nets, the leaf nets that the cones read and the clock, scan enable and scan
# hop nets that gain a pin are routed again, at most 900 nets. On the present layout the patch brings 267 cells
# (257 gates).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 560

[[goal]]
figure = "cells_removed"
max = 387

[[goal]]
figure = "nets_rerouted"
max = 900

# faults for the project's own scripts on the ECO'd top
[[fault]]
name = "credit_not_reset"
patch = "tests/faults/output_credit_no_reset.patch"
command = "make -s own-reset_check"
says = "RESET CHECK FAIL"

[[fault]]
name = "lockup_latch_bypassed"
build = "python3 tests/faults/bypass_lockup.py build/hzf_top_eco/6_final.v"
command = "scripts/check_scan hzf_top --netlist build/hzf_top_eco/6_final.v --chains build/hzf_top_eco/scan_chains.txt"
says = "has no lockup latch"
needs = ["build/hzf_top_eco/6_final.v", "build/hzf_top_eco/scan_chains.txt"]

[[fault]]
name = "partition_spef_unit"
build = "sed -i 's/^[*]C_UNIT 1 PF$/*C_UNIT 10 PF/' build/hzf_part/6_final.spef"
command = "make -s own-flat_timing"
says = "FAIL flat setup func SS"
release = true
needs = ["build/hzf_top_eco/6_final.v", "build/hzf_part/6_final.v", "build/hzf_top_eco/6_final.spef",
         "build/hzf_part/6_final.spef"]

[[fault]]
name = "shift_balance_removed"
build = "python3 tests/faults/drop_shift_balance.py build/hzf_top_eco/6_final.v"
command = "make -s own-stagger"
says = "FAIL stagger shift SS"
release = true
needs = ["build/hzf_top_eco/6_final.v", "build/hzf_part/6_final.v", "build/hzf_top_eco/6_final.spef",
         "build/hzf_part/6_final.spef", "build/hzf_top_eco/scan_chains.txt", "build/hzf_part/scan_chains.txt"]
