module hzf_part (core_clk,
    req_valid,
    rsp_hidden,
    rsp_ready);
 input core_clk;
 input req_valid;
 output rsp_hidden;
 output rsp_ready;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire net1;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 BUFx2_ASAP7_75t_R input1 (.A(req_valid),
    .Y(net1));
 INVx1_ASAP7_75t_SL _100_ (.A(net1),
    .Y(_000_));
 NOR2x1_ASAP7_75t_R _101_ (.A(_000_),
    .B(net1),
    .Y(_001_));
 AO21x1_ASAP7_75t_L _102_ (.A1(_001_),
    .A2(_000_),
    .B(net1),
    .Y(_002_));
 INVx2_ASAP7_75t_R _103_ (.A(_002_),
    .Y(_003_));
 BUFx4_ASAP7_75t_R _104_ (.A(_003_),
    .Y(_004_));
 OR2x2_ASAP7_75t_R _105_ (.A(_004_),
    .B(_001_),
    .Y(rsp_ready));
 DFFHQNx1_ASAP7_75t_R \u_verdict.hidden$_DFF_P_  (.CLK(core_clk),
    .D(_002_),
    .QN(rsp_hidden));
 fakeregfile_128x64 \u_tile_store.g_macro[0].u_sram.u_macro  (.clk(core_clk));
endmodule
