// Clock mux

module csm_clock_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire select,
    output wire clk_out
);

    // Pick clk1 while select is high
    sky130_fd_sc_hd__mux2_4 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (select),
        .X  (clk_out)
    );

endmodule
