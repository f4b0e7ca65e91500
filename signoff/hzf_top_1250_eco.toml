# release 2.2 of the grade: STATUS idle and idle_present, an ECO on release 2.1's routed top
include = ["signoff/hzf_top_1250.limits.toml", "signoff/hzf_top_1250_eco.frozen.toml"]
name = "hzf_top_1250_eco"
design = "designs/hzf_top_1250_eco.json"

# axi_clk is core_clk divided by two outside the block, rising edges aligned; the SDC times them together
related_clocks = [["core_clk", "axi_clk"]]

# the routed partition's views; an early run before routing points these at the placed abstracts
[vars]
part_view = "build/hzf_part_1250/6_final"
part_view_slow = "build/hzf_part_1250/6_final_SS.lib"
part_view_typical = "build/hzf_part_1250/6_final_TT.lib"
part_view_fast = "build/hzf_part_1250/6_final_FF.lib"

[files]
synth = "build/hzf_top_1250_eco/1_synth.v"
def = "build/hzf_top_1250_eco/6_final.def"
gds = "build/hzf_top_1250_eco/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "hzf_part"
lef = "$part_view.lef"
gds = "build/hzf_part_1250/6_final.gds"
lib = { slow = "$part_view_slow", typical = "$part_view_typical", fast = "$part_view_fast" }

[[mode]]
name = "func"
sdc = ["constraints/hzf_top_1250_func.sdc"]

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
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]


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

# the ECO starts from release 2.1's routed and filled top, read from its DEF
[frozen]
start = "build/hzf_top_1250/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.2 changes the grade's top by an ECO on release 2.1's routed database. The excepted cells are the patch's four new scan flops, which hang on the clock leaves of the registers beside them, and the gates of release 2.1 that the two rewired pins left without a load. No clock cell is added or changed."

# The ECO's own bounds, from the patch. The patch brings 57 cells (4 scan flops and 53 gates of the cones of the new
# registers and of the rewired pins of s_axi_rdata[10] and [11]), so at most as many repair and hold cells again are
# allowed. Those pins' cones hold 127 cells in release 2.1's routed netlist, which bounds the gates removed. The
# patch's cells drive 57 nets and read 44 leaf nets, and the clock, scan enable and scan hop nets of its flops gain a
# pin; with as many again for the repair, at most 230 nets are routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 114

[[goal]]
figure = "cells_removed"
max = 127

[[goal]]
figure = "nets_rerouted"
max = 230

# faults for the proofs of the change against release 2.1's grade top
[[fault]]
name = "status_bits_other_address"
patch = "tests/faults/status_bits_other_address.patch"
command = "make -s formal-status-equiv"
says = "formal status equiv: FAIL"

[[fault]]
name = "status_idle_ignores_queue"
patch = "tests/faults/status_idle_ignores_queue.patch"
command = "make -s formal-status-idle"
says = "formal status idle: FAIL"

# faults for the change's bench on the status sources, run in the four-state simulator (under a minute; the
# Verilator build of the same bench takes about ten)
[[fault]]
name = "status_idle_rtl_missing"
build = "make -s status-sources && patch -s -R -p1 -d build/status_idle/src < eco/status_idle.patch"
command = "make -s sim-status"
says = "test=registers seed=1: FAIL"

[[fault]]
name = "status_idle_no_queue"
build = "make -s status-sources && patch -s -p1 -d build/status_idle/src < tests/faults/status_idle_no_queue.patch"
command = "make -s sim-status"
says = "test=credits seed=1: FAIL"

[[fault]]
name = "status_queue_one_stage"
build = "make -s status-sources && patch -s -p1 -d build/status_idle/src < tests/faults/status_queue_one_stage.patch"
command = "make -s sim-status"
says = "test=credits seed=1: FAIL"

[[fault]]
name = "status_pipeline_one_stage"
build = "make -s status-sources && patch -s -p1 -d build/status_idle/src < tests/faults/status_pipeline_one_stage.patch"
command = "make -s sim-status"
says = "test=credits seed=1: FAIL"
