// Window and threshold settings

`include "csm_params.vh"

module csm_settings (
    input  wire                              clk,
    input  wire                              core_rst_n,
    input  wire                              axi_rst_n,
    input  wire                              scan_en,
    input  wire                              axi_enable,
    input  wire                              ro_frame,
    input  wire                              commit_request,
    input  wire [3:0]                        shadow_window,
    input  wire [10*`CSM_NUM_THRESHOLDS-1:0] shadow_threshold,
    output reg                               commit_pending,
    output reg  [3:0]                        active_window,
    output reg  [10*`CSM_NUM_THRESHOLDS-1:0] active_threshold,
    output reg  [10*`CSM_NUM_THRESHOLDS-1:0] tile_threshold,
    output wire                              apply
);

    localparam T = `CSM_NUM_THRESHOLDS;
    localparam [39:0] THRESHOLD_RESET = {10'd256, 10'd128, 10'd64, 10'd32};
    localparam [10*T-1:0] DEFAULT_THRESHOLD = THRESHOLD_RESET[10*T-1:0];

    reg  [3:0]      pending_window;
    reg  [10*T-1:0] pending_threshold;
    reg  [10*T-1:0] stage1_threshold;
    reg  [10*T-1:0] stage2_threshold;
    reg  [2:0]      apply_delay;

    wire            commit_take;
    wire            pending_clk;
    wire            active_clk;
    wire            stage1_clk;
    wire            stage2_clk;
    wire            tile_clk;
    wire            pending_load;
    wire            active_load;
    wire [2:0]      stage_load;

    // A commit request lasts one AXI cycle, so it is taken at the core edge that is also an AXI edge.
    assign commit_take = commit_request & axi_enable;

    // The strobe pin acts in its own cycle, so that hits in the next cycle already load the new window.
    // No set is taken during a core reset, so a committed set waits for the first strobe after it.
    assign apply = ro_frame & commit_pending & core_rst_n;

    // Open the gates during reset
    // A reset that is already low at the start of a simulation gives no edge, so a gated register takes its reset value only at a clock edge.
    assign pending_load = commit_take | ~axi_rst_n;
    assign active_load = apply | ~core_rst_n;
    assign stage_load = apply_delay | {3{~core_rst_n}};

    // Pending set
    csm_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always @(posedge pending_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            pending_window <= 4'd4;
            pending_threshold <= DEFAULT_THRESHOLD;
        end else begin
            pending_window <= shadow_window;
            pending_threshold <= shadow_threshold;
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

    // Set in use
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
        end else begin
            active_window <= pending_window;
            active_threshold <= pending_threshold;
        end
    end

    // Delay the thresholds by three cycles to the tiles' compare stage
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            apply_delay <= 3'd0;
        end else begin
            apply_delay <= {apply_delay[1:0], apply};
        end
    end

    csm_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (stage_load[0]),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    csm_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage_load[1]),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    csm_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (stage_load[2]),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always @(posedge stage1_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage1_threshold <= DEFAULT_THRESHOLD;
        end else begin
            stage1_threshold <= active_threshold;
        end
    end

    always @(posedge stage2_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage2_threshold <= DEFAULT_THRESHOLD;
        end else begin
            stage2_threshold <= stage1_threshold;
        end
    end

    always @(posedge tile_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tile_threshold <= DEFAULT_THRESHOLD;
        end else begin
            tile_threshold <= stage2_threshold;
        end
    end

endmodule
