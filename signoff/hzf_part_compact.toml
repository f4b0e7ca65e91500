# the compact derivative's partition at 1.125 GHz, laid out anew from synthesis in a smaller outline
include = "signoff/hzf_part_compact.limits.toml"
name = "hzf_part_compact"
design = "designs/hzf_part_compact.json"

[files]
synth = "build/hzf_part_compact/1_synth.v"
def = "build/hzf_part_compact/6_final.def"
gds = "build/hzf_part_compact/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/hzf_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hzf_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hzf_part_capture.sdc"]

# release 1.2's port budgets at 1.125 GHz (not locked; see the plan's clocking section)
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["rsp_hidden", "sts_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["link_valid", "link_data", "link_ready"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.200]
output_ns = [0.0, 1.200]

[[timing.port]]
name = ["req_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.750]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.550]

[[timing.port]]
name = ["rsp_hidden", "sts_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 1.800]

[[timing.port]]
name = ["link_valid", "link_data", "link_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.040]
output_ns = [0.0, 1.040]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
reason = "raw link reset from the top's port, synchronized separately in the link and the core domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_link_sync.stage1"]
reason = "core reset, synchronous to core_clk, carried into the link domain by its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.memory"]
to = ["u_update.message"]
reason = "FIFO words, read only once the write pointer that covers them has passed the pointer synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the placement stage"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core clock's flops to the link clock's and back; they feed only the next flop's scan input"

[[allow]]
what = "unread_input"
names = ["link_data[30]", "link_data[31]", "link_data[32]"]
reason = "bits 32 to 30 of a link message are zero in every message kind and are ignored, so the FIFO does not store them"

# faults for the project's own scripts on the compact partition
[[fault]]
name = "cells_swapped_to_slvt"
build = '''sed -i -E 's/^( *\w+_ASAP7_75t_)R /\1SL /' build/hzf_part_compact/4_place.v'''
command = "scripts/cell_mix build/hzf_part_compact/4_place.v"
says = "FAIL build/hzf_part_compact/4_place.v"
needs = ["build/hzf_part_compact/4_place.v"]

[[fault]]
name = "compact_row_end_outside_core"
build = "python3 tests/faults/move_macro.py --def build/hzf_part_compact/4_place.def --macro 0 --dx -1.08 --dy 0"
command = "scripts/check_floorplan hzf_part_compact"
says = "FAIL row ends"
needs = ["build/hzf_part_compact/4_place.def"]

[[fault]]
name = "compact_routed_below_floor"
build = "python3 tests/faults/compact_cells_removed.py"
command = "scripts/check_floorplan hzf_part_compact --def build/hzf_part_compact/6_final.def"
says = "FAIL utilization"
release = true
needs = ["build/hzf_part_compact/6_final.def"]
