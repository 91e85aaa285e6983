module careen_l1d (clk,
    scan_in);
 input clk;
 input [1:0] scan_in;

endmodule
