// Strip clock generation

module csm_clock_gen (
    input  wire       ref_clk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       rst_n,
    input  wire       config_rst_n,
    input  wire [7:0] pll_cfg,
    output wire       core_clk,
    output wire       axi_clk,
    output wire       s_axi_aclk,
    output wire [3:0] fe_clk,
    output wire       clock_rst_n,
    output reg        axi_enable
);

    wire [7:0] pll_setting;
    wire       pll_clk;
    wire       pll_lock;
    reg        forward_enable;

    // Hold the 80 MHz setting in test mode and while PLL_CFG is in reset
    // PLL_CFG is clocked from the PLL, so from an arbitrary start state it may see no clock edge to take its reset value.
    // Forcing the setting here lets the PLL lock and start that clock whatever the register holds.
    assign pll_setting = (test_mode | ~rst_n | ~config_rst_n) ? 8'h34 : pll_cfg;

    csm_pll u_pll (
        .ref_clk (ref_clk),
        .cfg     (pll_setting),
        .clk_out (pll_clk),
        .lock    (pll_lock)
    );

    // Pass scan_clk in test mode
    csm_clock_mux u_clock_mux (
        .clk0    (pll_clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (core_clk)
    );

    // The PLL stops its output while unlocked, so loss of lock must reset the clock enables without a clock edge.
    csm_reset_sync u_clock_reset_sync (
        .clk          (core_clk),
        .reset_in_n   (pll_lock),
        .test_mode    (test_mode),
        .test_reset_n (rst_n),
        .reset_out_n  (clock_rst_n)
    );

    // Enable the AXI clock on every second cycle
    always @(posedge core_clk or negedge clock_rst_n) begin
        if (!clock_rst_n) begin
            axi_enable <= 1'b0;
        end else begin
            axi_enable <= ~axi_enable;
        end
    end

    // Start the forwarded clocks after lock
    always @(posedge core_clk or negedge clock_rst_n) begin
        if (!clock_rst_n) begin
            forward_enable <= 1'b0;
        end else begin
            forward_enable <= 1'b1;
        end
    end

    // AXI clock and its forwarded copy
    csm_clock_gate u_axi_gate (
        .clk         (core_clk),
        .enable      (axi_enable),
        .test_enable (scan_en),
        .gated_clk   (axi_clk)
    );

    csm_clock_gate u_aclk_gate (
        .clk         (core_clk),
        .enable      (axi_enable),
        .test_enable (scan_en),
        .gated_clk   (s_axi_aclk)
    );

    // Front-end clocks, one per tile
    csm_clock_gate u_fe_gate0 (
        .clk         (core_clk),
        .enable      (forward_enable),
        .test_enable (scan_en),
        .gated_clk   (fe_clk[0])
    );

    csm_clock_gate u_fe_gate1 (
        .clk         (core_clk),
        .enable      (forward_enable),
        .test_enable (scan_en),
        .gated_clk   (fe_clk[1])
    );

    csm_clock_gate u_fe_gate2 (
        .clk         (core_clk),
        .enable      (forward_enable),
        .test_enable (scan_en),
        .gated_clk   (fe_clk[2])
    );

    csm_clock_gate u_fe_gate3 (
        .clk         (core_clk),
        .enable      (forward_enable),
        .test_enable (scan_en),
        .gated_clk   (fe_clk[3])
    );

endmodule
