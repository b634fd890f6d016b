// Reset synchronizer

module csm_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    input  wire test_reset_n,
    output wire reset_out_n
);

    reg [1:0] sync_stage;

    // Assert at once, release after two clock edges
    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            sync_stage <= 2'b00;
        end else begin
            sync_stage <= {sync_stage[0], 1'b1};
        end
    end

    // Bypass in test mode
    // The reset pin goes straight through so that the tester controls every clear and no shift pattern reaches one.
    assign reset_out_n = test_mode ? test_reset_n : sync_stage[1];

endmodule
