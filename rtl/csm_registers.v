// AXI4-Lite register file

`include "csm_params.vh"

module csm_registers (
    input  wire                              axi_clk,
    input  wire                              axi_rst_n,
    input  wire                              config_rst_n,
    input  wire                              core_clk,
    input  wire                              core_rst_n,
    input  wire                              axi_enable,
    input  wire                              scan_en,
    input  wire                              s_axi_awvalid,
    output wire                              s_axi_awready,
    input  wire [7:0]                        s_axi_awaddr,
    input  wire                              s_axi_wvalid,
    output wire                              s_axi_wready,
    input  wire [31:0]                       s_axi_wdata,
    input  wire [3:0]                        s_axi_wstrb,
    output wire                              s_axi_bvalid,
    input  wire                              s_axi_bready,
    output wire [1:0]                        s_axi_bresp,
    input  wire                              s_axi_arvalid,
    output wire                              s_axi_arready,
    input  wire [7:0]                        s_axi_araddr,
    output wire                              s_axi_rvalid,
    input  wire                              s_axi_rready,
    output reg  [31:0]                       s_axi_rdata,
    output wire [1:0]                        s_axi_rresp,
    output reg  [3:0]                        shadow_window,
    output reg  [10*`CSM_NUM_THRESHOLDS-1:0] shadow_threshold,
    output reg  [63:0]                       shadow_mask,
    output reg                               commit_request,
    output reg  [7:0]                        pll_cfg,
    output reg                               pll_request,
    input  wire                              pll_acknowledge,
    input  wire                              test_mode,
    input  wire                              rst_n,
    input  wire                              commit_pending,
    input  wire                              overrun_event,
    input  wire                              queue_drop_event,
    input  wire                              clearing,
    input  wire [15:0]                       frame_number,
    input  wire [4:0]                        closed_count,
    input  wire [31:0]                       settings_read,
    input  wire [15:0]                       drop_read
);

    localparam T = `CSM_NUM_THRESHOLDS;
    localparam [39:0] THRESHOLD_RESET = {10'd256, 10'd128, 10'd64, 10'd32};
    localparam [7:0] THRESHOLD_COUNT = T;

    localparam IDLE = 3'd0;
    localparam WRITE = 3'd1;
    localparam WRITE_RESPONSE = 3'd2;
    localparam READ = 3'd3;
    localparam READ_RESPONSE = 3'd4;
    localparam RELOCK = 3'd5;

    reg  [2:0]  state;
    reg  [1:0]  status_clear;
    reg         status_overrun;
    reg         status_queue_drop;
    reg         core_reset_cleared;
    reg  [31:0] read_value;

    wire        write_fire;
    wire        read_fire;
    wire [5:0]  write_word;
    wire [5:0]  read_word;
    wire [3:0]  window_written;
    wire        relock_write;
    wire        relock_take;
    wire        relock_clear;
    wire        config_load;
    wire        config_clk;
    wire        relock_busy;
    wire        acknowledge_rst_n;
    wire        acknowledge_seen;
    wire        core_reset_clear;

    integer k;
    integer b;

    // One transfer at a time; a write with address and data both waiting goes first
    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (relock_busy) begin
                        state <= IDLE;
                    end else if (s_axi_awvalid && s_axi_wvalid) begin
                        state <= WRITE;
                    end else if (s_axi_arvalid) begin
                        state <= READ;
                    end
                end
                WRITE: begin
                    if (write_fire) begin
                        state <= relock_write ? RELOCK : WRITE_RESPONSE;
                    end
                end
                RELOCK: begin
                    if (acknowledge_seen || !pll_request) begin
                        state <= WRITE_RESPONSE;
                    end
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        state <= IDLE;
                    end
                end
                READ: begin
                    if (read_fire) begin
                        state <= READ_RESPONSE;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign s_axi_awready = (state == WRITE);
    assign s_axi_wready = (state == WRITE);
    assign s_axi_bvalid = (state == WRITE_RESPONSE);
    assign s_axi_bresp = 2'b00;
    assign s_axi_arready = (state == READ);
    assign s_axi_rvalid = (state == READ_RESPONSE);
    assign s_axi_rresp = 2'b00;

    assign write_fire = (state == WRITE) & s_axi_awvalid & s_axi_wvalid;
    assign read_fire = (state == READ) & s_axi_arvalid;
    assign write_word = s_axi_awaddr[7:2];
    assign read_word = s_axi_araddr[7:2];

    // Clamp the window to 2..8
    assign window_written = (s_axi_wdata[3:0] < 4'd2) ? 4'd2 :
                            (s_axi_wdata[3:0] > 4'd8) ? 4'd8 :
                            s_axi_wdata[3:0];

    // Shadow settings
    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            shadow_window <= 4'd4;
            shadow_threshold <= THRESHOLD_RESET[10*T-1:0];
            shadow_mask <= 64'd0;
        end else if (write_fire) begin
            if ((write_word == 6'h01) && s_axi_wstrb[0]) begin
                shadow_window <= window_written;
            end
            for (k = 0; k < T; k = k + 1) begin
                if ((write_word == {4'h4, k[1:0]}) && s_axi_wstrb[0]) begin
                    shadow_threshold[10*k+:8] <= s_axi_wdata[7:0];
                end
                if ((write_word == {4'h4, k[1:0]}) && s_axi_wstrb[1]) begin
                    shadow_threshold[10*k+8+:2] <= s_axi_wdata[9:8];
                end
            end
            for (b = 0; b < 8; b = b + 1) begin
                if ((write_word == {5'h0C, b[2]}) && s_axi_wstrb[b%4]) begin
                    shadow_mask[8*b+:8] <= s_axi_wdata[8*(b%4)+:8];
                end
            end
        end
    end

    // Requests to the core side, each held for one AXI cycle
    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            commit_request <= 1'b0;
            status_clear <= 2'd0;
        end else begin
            commit_request <= write_fire && (write_word == 6'h02) && s_axi_wstrb[0] && s_axi_wdata[0];
            status_clear <= (write_fire && (write_word == 6'h03) && s_axi_wstrb[0]) ? s_axi_wdata[1:0] : 2'd0;
        end
    end

    // Accept a PLL setting only with the multiplier for 80 MHz, and relock only on a change
    assign relock_write = (write_word == 6'h0C) && s_axi_wstrb[0] && (s_axi_wdata[3:0] == 4'd4) &&
                          (s_axi_wdata[7:0] != pll_cfg) && config_rst_n;

    // Take the sequencer's acknowledgement; it is reset only in test mode, so that rst_n cannot hide a late one
    assign acknowledge_rst_n = test_mode ? rst_n : 1'b1;

    csm_sync u_acknowledge_sync (
        .clk      (axi_clk),
        .rst_n    (acknowledge_rst_n),
        .data_in  (pll_acknowledge),
        .data_out (acknowledge_seen)
    );

    // Hold every transfer while a relock request or its acknowledgement is open
    assign relock_busy = pll_request | acknowledge_seen;

    // PLL setting and its relock request, both kept over the AXI reset
    // Both load through one clock gate, whose latch takes the write's acceptance once for every bit, so that an AXI
    // reset that clears the register file's state at W leaves the write taken whole or not at all. The data select
    // is the acknowledgement, which the AXI reset does not reach and which never meets a write.
    assign relock_take = write_fire & relock_write;
    assign relock_clear = acknowledge_seen & pll_request;
    assign config_load = relock_take | relock_clear | ~config_rst_n;

    csm_clock_gate u_config_gate (
        .clk         (axi_clk),
        .enable      (config_load),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always @(posedge config_clk or negedge config_rst_n) begin
        if (!config_rst_n) begin
            pll_cfg <= 8'h34;
            pll_request <= 1'b0;
        end else if (relock_clear) begin
            pll_request <= 1'b0;
        end else begin
            pll_cfg <= s_axi_wdata[7:0];
            pll_request <= 1'b1;
        end
    end

    // Sticky status on the core clock; a new event wins over a clear
    always @(posedge core_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            status_overrun <= 1'b0;
            status_queue_drop <= 1'b0;
        end else begin
            if (overrun_event) begin
                status_overrun <= 1'b1;
            end else if (axi_enable && status_clear[0]) begin
                status_overrun <= 1'b0;
            end
            if (queue_drop_event) begin
                status_queue_drop <= 1'b1;
            end else if (axi_enable && status_clear[1]) begin
                status_queue_drop <= 1'b0;
            end
        end
    end

    // Core reset flag, kept inverted in one flop on axi_clk
    // Every core reset clears the flop from its assertion and holds it clear while it lasts, so STATUS.CORE_RESET
    // reads 1 until software writes 1 to it after the reset. The AXI reset leaves it alone. The flop is a spare
    // scan flop of release 1.1, whose only reset is active low.
    assign core_reset_clear = write_fire && (write_word == 6'h03) && s_axi_wstrb[0] && s_axi_wdata[3];

    always @(posedge axi_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset_cleared <= 1'b0;
        end else if (core_reset_clear) begin
            core_reset_cleared <= 1'b1;
        end
    end

    // Read data
    always @(*) begin
        read_value = 32'd0;
        case (read_word)
            6'h00: read_value = {16'hC5A1, 8'h03, THRESHOLD_COUNT};
            6'h01: read_value = {28'd0, shadow_window};
            6'h02: read_value = {31'd0, commit_pending};
            6'h03: read_value = {28'd0, !core_reset_cleared, clearing, status_queue_drop, status_overrun};
            6'h04: read_value = {11'd0, closed_count, frame_number};
            6'h05, 6'h14, 6'h15, 6'h16, 6'h17, 6'h1A, 6'h1B: read_value = settings_read;
            6'h06, 6'h07, 6'h08, 6'h09, 6'h0A, 6'h0B: read_value = {16'd0, drop_read};
            6'h0C: read_value = {24'd0, pll_cfg};
            6'h18: read_value = shadow_mask[31:0];
            6'h19: read_value = shadow_mask[63:32];
            default: begin
                for (k = 0; k < T; k = k + 1) begin
                    if (read_word == {4'h4, k[1:0]}) begin
                        read_value = {22'd0, shadow_threshold[10*k+:10]};
                    end
                end
            end
        endcase
    end

    always @(posedge axi_clk or negedge axi_rst_n) begin
        if (!axi_rst_n) begin
            s_axi_rdata <= 32'd0;
        end else if (read_fire) begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
