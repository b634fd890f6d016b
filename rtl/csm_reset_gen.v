// Strip reset generation

module csm_reset_gen (
    input  wire core_clk,
    input  wire axi_clk,
    input  wire rst_n,
    input  wire s_axi_aresetn,
    input  wire forward_enable,
    input  wire test_mode,
    output wire core_rst_n,
    output wire axi_rst_n,
    output wire pending_rst_n,
    output wire config_rst_n
);

    wire core_reset_in_n;
    wire pending_sync_rst_n;

    // Core reset from the pin, or from a relock between its stop and restart edges
    // forward_enable falls at the stop edge, so the relock's part of the reset asserts just after a core_clk edge.
    assign core_reset_in_n = rst_n & forward_enable;

    csm_reset_sync u_core_reset_sync (
        .clk          (core_clk),
        .reset_in_n   (core_reset_in_n),
        .test_mode    (test_mode),
        .test_reset_n (rst_n),
        .reset_out_n  (core_rst_n)
    );

    // AXI reset
    csm_reset_sync u_axi_reset_sync (
        .clk          (axi_clk),
        .reset_in_n   (s_axi_aresetn),
        .test_mode    (test_mode),
        .test_reset_n (rst_n),
        .reset_out_n  (axi_rst_n)
    );

    // AXI reset on core_clk for the pending set, asserted and released at core_clk edges
    // The settings in use load from the pending set; a clear that asserted between edges could reach them as a mixture.
    // Reset only in test mode, where axi_rst_n follows rst_n.
    assign pending_sync_rst_n = test_mode ? rst_n : 1'b1;

    csm_sync u_pending_reset_sync (
        .clk      (core_clk),
        .rst_n    (pending_sync_rst_n),
        .data_in  (axi_rst_n),
        .data_out (pending_rst_n)
    );

    // PLL_CFG reset, from the pin alone
    csm_reset_sync u_config_reset_sync (
        .clk          (axi_clk),
        .reset_in_n   (rst_n),
        .test_mode    (test_mode),
        .test_reset_n (rst_n),
        .reset_out_n  (config_rst_n)
    );

endmodule
