# The compact partition's port budgets count from sign-off's reference register at each corner, as the grade's top
# does. Sign-off read an input from core_rst_n 27 ps later than the layout tool's own reference register had it.
source constraints/hzf_top_1250_port_reference.sdc

# the partition's case analysis as the clock paths see it; test_mode is held low by the flow SDC itself
namespace eval ::port_reference {
  variable cases {
    func {
      0 {port scan_en}
    }
    shift {
      1 {port scan_en} 1 {port {core_rst_n link_rst_n}}
    }
  }
  variable modes {core_clk func link_clk func scan_clk shift}
}

port_reference::begin
source constraints/hzf_part_flow.sdc
port_reference::end
