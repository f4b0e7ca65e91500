# release 2.2, STATUS idle and idle_present, made in metal on the grade's routed top
source flow/hzf_top_1250.settings.tcl

# Spare pins and the nets they move to, one a line: instance, pin, net. A name with a leading + is a new net. The
# queue's term is formed and sampled in the east strip and crosses to the west group through two buffers; the
# intake's term is formed and sampled in the west group. Both reach the read mux of bits 10 and 11 through the
# CHECKER terms of its OA222 gates, whose other inputs carry the counters. Each tap is on the branch with the most
# slack that stays below Metal5: die_map[2] behind its inverter, die_map[3] at its flop, whose inverter binds the
# ready port, and the pipeline's AND4 by its inputs, since its own output is weak.
set metal_change {
  spare_east_nand2x1_0 A net3265
  spare_east_nand2x1_0 B net4907
  spare_east_nand2x1_0 Y +status_queue_busy_next
  spare_east_dffhqnx1_0 D +status_queue_busy_next
  spare_east_bufx4_0 A spare_east_dffhqnx1_0_scan_out
  spare_east_bufx4_0 Y +status_queue_span_east
  spare_spine_bufx4_0 A +status_queue_span_east
  spare_spine_bufx4_0 Y +status_queue_span_west
  spare_west_dffhqnx1_2 D +status_queue_span_west
  spare_west_nand2x1_0 A _04150_
  spare_west_nand2x1_0 B _01831_
  spare_west_nand2x1_0 Y +status_pipeline_busy_a
  spare_west_nand2x1_1 A _01830_
  spare_west_nand2x1_1 B net6164
  spare_west_nand2x1_1 Y +status_pipeline_busy_b
  spare_west_nor2x1_0 A +status_pipeline_busy_a
  spare_west_nor2x1_0 B +status_pipeline_busy_b
  spare_west_nor2x1_0 Y +status_pipeline_idle_a
  spare_west_ao22x1_0 A1 _01846_
  spare_west_ao22x1_0 A2 _01847_
  spare_west_ao22x1_0 Y +status_pipeline_idle_b
  spare_west_ao22x1_1 A1 +status_pipeline_idle_b
  spare_west_ao22x1_1 A2 net4448
  spare_west_ao22x1_1 Y +status_pipeline_idle_c
  spare_west_ao22x1_2 A1 +status_pipeline_idle_a
  spare_west_ao22x1_2 A2 +status_pipeline_idle_c
  spare_west_ao22x1_2 Y +status_pipeline_idle_next
  spare_west_dffhqnx1_0 D +status_pipeline_idle_next
  spare_west_invx2_0 A spare_west_dffhqnx1_0_scan_out
  spare_west_invx2_0 Y +status_pipeline_idle_span
  spare_west_dffhqnx1_1 D +status_pipeline_idle_span
  spare_west_nor2x1_1 A spare_west_dffhqnx1_1_scan_out
  spare_west_nor2x1_1 B spare_west_dffhqnx1_2_scan_out
  spare_west_nor2x1_1 Y +status_idle
  spare_west_nand2x1_2 A _03811_
  spare_west_nand2x1_2 B _02564_
  spare_west_nand2x1_2 Y +status_checker_bit10_low
  spare_west_invx2_1 A +status_checker_bit10_low
  spare_west_invx2_1 Y +status_checker_bit10
  spare_west_aoi21x1_0 A1 _02560_
  spare_west_aoi21x1_0 A2 +status_idle
  spare_west_aoi21x1_0 B +status_checker_bit10
  spare_west_aoi21x1_0 Y +status_bit10_term
  _06510_ C1 +status_bit10_term
  _06510_ C2 +status_bit10_term
  spare_west_nor2x1_2 A _00315_
  spare_west_nor2x1_2 B net5213
  spare_west_nor2x1_2 Y +status_checker_bit11
  spare_west_nor2x1_3 A +status_checker_bit11
  spare_west_nor2x1_3 B _02560_
  spare_west_nor2x1_3 Y +status_bit11_term
  _06532_ B1 +status_bit11_term
  _06532_ B2 +status_bit11_term
}

# The crossing's spans, about 200 um from the east strip to the spine and 180 um on to the west group, keep twice
# the usual spacing from their neighbours, because a BUFx4 spare driving the east span with minimum spacing exceeded
# the slew limit at SS (343 ps against 320); wider wires made it worse (365 ps), since the buffer's drive, not the
# wire's resistance, sets the slew.
set metal_wide_nets {status_queue_span_east status_queue_span_west}
set metal_wide_spacing *2
