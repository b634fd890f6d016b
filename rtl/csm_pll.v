// PLL black box

module csm_pll (
    input  wire       ref_clk,
    input  wire [7:0] cfg,
    output wire       clk_out,
    output wire       lock
);
endmodule
