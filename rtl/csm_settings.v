// Window and threshold settings

`include "csm_params.vh"

module csm_settings (
    input  wire                              clk,
    input  wire                              core_rst_n,
    input  wire                              axi_rst_n,
    input  wire                              pending_rst_n,
    input  wire                              scan_en,
    input  wire                              axi_enable,
    input  wire                              ro_frame,
    input  wire                              commit_request,
    input  wire [3:0]                        shadow_window,
    input  wire [10*`CSM_NUM_THRESHOLDS-1:0] shadow_threshold,
    input  wire [63:0]                       shadow_mask,
    input  wire [5:0]                        read_word,
    output reg                               commit_pending,
    output reg  [3:0]                        active_window,
    output reg  [10*`CSM_NUM_THRESHOLDS-1:0] active_threshold,
    output reg  [63:0]                       active_mask,
    output reg  [10*`CSM_NUM_THRESHOLDS-1:0] tile_threshold,
    output reg  [31:0]                       settings_read
);

    localparam T = `CSM_NUM_THRESHOLDS;
    localparam [39:0] THRESHOLD_RESET = {10'd256, 10'd128, 10'd64, 10'd32};
    localparam [10*T-1:0] DEFAULT_THRESHOLD = THRESHOLD_RESET[10*T-1:0];

    reg  [3:0]      pending_window;
    reg  [10*T-1:0] pending_threshold;
    reg  [63:0]     pending_mask;
    reg  [10*T-1:0] stage1_threshold;
    reg  [10*T-1:0] stage2_threshold;

    wire            commit_take;
    wire            apply;
    wire            pending_clk;
    wire            active_clk;
    wire            pending_load;
    wire            active_load;

    // A commit request lasts one AXI cycle, so it is taken at the core edge that is also an AXI edge.
    assign commit_take = commit_request & axi_enable;

    // The strobe pin acts in its own cycle, so that hits in the next cycle already load the new window.
    // No set is taken during a core reset, so a committed set waits for the first strobe after it.
    assign apply = ro_frame & commit_pending & core_rst_n;

    // Open the gates during reset
    // A reset that is already low at the start of a simulation gives no edge, so a gated register takes its reset value only at a clock edge.
    assign pending_load = commit_take | ~pending_rst_n;
    assign active_load = apply | ~core_rst_n;

    // Pending set, the mask included
    // The AXI reset clears it through pending_rst_n, a copy synchronized to core_clk, so that it changes only at
    // core_clk edges and the set in use, which loads from it, never takes a register that the reset is clearing.
    csm_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk) begin
        if (!pending_rst_n) begin
            pending_window <= 4'd4;
            pending_threshold <= DEFAULT_THRESHOLD;
            pending_mask <= 64'd0;
        end else begin
            pending_window <= shadow_window;
            pending_threshold <= shadow_threshold;
            pending_mask <= shadow_mask;
        end
    end

    // Commit flag; a new commit wins over the strobe that takes the old one
    always @(posedge clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            commit_pending <= 1'b0;
        end else if (commit_take) begin
            commit_pending <= 1'b1;
        end else if (apply) begin
            commit_pending <= 1'b0;
        end
    end

    // Set in use, the mask included
    // One clock gate loads every register of it, so that an AXI reset that clears commit_pending at the strobe's
    // edge leaves the whole set old or the whole set new.
    csm_clock_gate u_active_gate (
        .clk         (clk),
        .enable      (active_load),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always @(posedge active_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active_window <= 4'd4;
            active_threshold <= DEFAULT_THRESHOLD;
            active_mask <= 64'd0;
        end else begin
            active_window <= pending_window;
            active_threshold <= pending_threshold;
            active_mask <= pending_mask;
        end
    end

    // Read-back select beside the set in use
    // The register file reads ACTIVE_WINDOW, ACTIVE_THRESHOLDk and ACTIVE_MASK0/1 through this one word, so that
    // 32 bits, not the whole set, run along the strip to the AXI side.
    integer k;

    always @(*) begin
        settings_read = 32'd0;
        case (read_word)
            6'h05: settings_read = {28'd0, active_window};
            6'h1A: settings_read = active_mask[31:0];
            6'h1B: settings_read = active_mask[63:32];
            default: begin
                for (k = 0; k < T; k = k + 1) begin
                    if (read_word == {4'h5, k[1:0]}) begin
                        settings_read = {22'd0, active_threshold[10*k+:10]};
                    end
                end
            end
        endcase
    end

    // Delay the thresholds by three cycles to the tiles' compare stage
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage1_threshold <= DEFAULT_THRESHOLD;
            stage2_threshold <= DEFAULT_THRESHOLD;
            tile_threshold <= DEFAULT_THRESHOLD;
        end else begin
            stage1_threshold <= active_threshold;
            stage2_threshold <= stage1_threshold;
            tile_threshold <= stage2_threshold;
        end
    end

endmodule
