# release 2.2, STATUS idle and idle_present, made in metal on the grade's routed top
source flow/hzf_top_1250.settings.tcl

# Spare pins and the nets they move to, one a line: instance, pin, net. A name with a leading + is a new net. The
# queue's term is formed in the east strip and cut by a flop there and one in the spine; the intake's term is formed
# and delayed by two flops in the west group; both reach the read mux of bits 10 and 11 through the CHECKER terms of
# its OA222 gates, whose other inputs carry the counters.
set metal_change {
  spare_east_nand2x1_0 A _01878_
  spare_east_nand2x1_0 B net4907
  spare_east_nand2x1_0 Y +status_queue_busy_next
  spare_east_dffhqnx1_0 D +status_queue_busy_next
  spare_east_bufx4_0 A spare_east_dffhqnx1_0_scan_out
  spare_east_bufx4_0 Y +status_queue_span_east
  spare_spine_bufx4_0 A +status_queue_span_east
  spare_spine_bufx4_0 Y +status_queue_span_west
  spare_west_dffhqnx1_2 D +status_queue_span_west
  spare_west_nand2x1_0 A net4547
  spare_west_nand2x1_0 B _04150_
  spare_west_nand2x1_0 Y +status_pipeline_busy_high
  spare_west_nand2x1_1 A _01831_
  spare_west_nand2x1_1 B _01830_
  spare_west_nand2x1_1 Y +status_pipeline_busy_low
  spare_west_nor2x1_0 A +status_pipeline_busy_high
  spare_west_nor2x1_0 B +status_pipeline_busy_low
  spare_west_nor2x1_0 Y +status_pipeline_idle_next
  spare_west_dffhqnx1_0 D +status_pipeline_idle_next
  spare_west_invx2_0 A spare_west_dffhqnx1_0_scan_out
  spare_west_invx2_0 Y +status_pipeline_idle_span
  spare_west_dffhqnx1_1 D +status_pipeline_idle_span
  spare_west_nor2x1_1 A spare_west_dffhqnx1_1_scan_out
  spare_west_nor2x1_1 B spare_west_dffhqnx1_2_scan_out
  spare_west_nor2x1_1 Y +status_idle
  spare_west_nor2x1_2 A _00314_
  spare_west_nor2x1_2 B net5213
  spare_west_nor2x1_2 Y +status_checker_bit10
  spare_west_aoi21x1_0 A1 _02560_
  spare_west_aoi21x1_0 A2 +status_idle
  spare_west_aoi21x1_0 B +status_checker_bit10
  spare_west_aoi21x1_0 Y +status_bit10_term
  _06510_ C1 +status_bit10_term
  _06510_ C2 +status_bit10_term
  spare_west_nor2x1_3 A _00315_
  spare_west_nor2x1_3 B net5213
  spare_west_nor2x1_3 Y +status_checker_bit11
  spare_west_aoi21x1_1 A1 _02560_
  spare_west_aoi21x1_1 A2 _02560_
  spare_west_aoi21x1_1 B +status_checker_bit11
  spare_west_aoi21x1_1 Y +status_bit11_term
  _06532_ B1 +status_bit11_term
  _06532_ B2 +status_bit11_term
}
