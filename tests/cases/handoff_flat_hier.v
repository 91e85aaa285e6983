module careen_l1d (axi_clk,
    clk,
    scan_en,
    data_in,
    data_out);
 input axi_clk;
 input clk;
 input scan_en;
 input [1:0] data_in;
 output [2:0] data_out;

 wire net0;

 l1d_bank u_bank0 (.clk(clk),
    .scan_en(scan_en),
    .d(data_in[0]),
    .q(data_out[0]));
 l1d_bank u_bank1 (.clk(clk),
    .scan_en(scan_en),
    .d(data_in[1]),
    .q(net0));
 BUFx2_ASAP7_75t_R output0 (.A(net0),
    .Y(data_out[1]));
 SDFHx1_ASAP7_75t_R \cfg_q$_DFF_P_  (.CLK(axi_clk),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(net0),
    .QN(data_out[2]));
endmodule
module l1d_bank (clk,
    scan_en,
    d,
    q);
 input clk;
 input scan_en;
 input d;
 output q;

 wire _0_;
 wire _1_;

 INVx1_ASAP7_75t_R _2_ (.A(d),
    .Y(_0_));
 SDFHx1_ASAP7_75t_R \q_reg$_DFF_P_  (.CLK(clk),
    .D(_0_),
    .SE(scan_en),
    .SI(d),
    .QN(_1_));
 INVx1_ASAP7_75t_R _3_ (.A(_1_),
    .Y(q));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
