// Counter pipeline of one bank

`include "csm_params.vh"

module csm_counter (
    input  wire                           clk,
    input  wire                           rst_n,
    input  wire                           scan_en,
    input  wire                           head_valid,
    input  wire [3:0]                     head_pixel,
    input  wire [`CSM_NUM_THRESHOLDS-1:0] head_mask,
    input  wire [3:0]                     head_slot,
    output wire                           head_pop,
    input  wire                           drain_request,
    input  wire [7:0]                     drain_address,
    output wire                           drain_capture,
    output reg  [63:0]                    drain_pair,
    output reg                            clearing,
    output wire                           read_enable,
    output wire [7:0]                     read_address,
    input  wire [63:0]                    read_pair,
    output wire                           write_enable,
    output wire [7:0]                     write_address,
    output wire [63:0]                    write_data
);

    localparam T = `CSM_NUM_THRESHOLDS;

    reg  [7:0]  clear_address;

    reg         r_valid;
    reg         r_event;
    reg         r_drain;
    reg  [7:0]  r_address;
    reg  [T-1:0] r_mask;

    reg         c_valid;
    reg         c_event;
    reg         c_drain;
    reg  [7:0]  c_address;
    reg  [T-1:0] c_mask;
    reg         c_forward_w;
    reg         c_forward_h1;
    reg         c_forward_h2;

    reg         w_valid;
    reg  [7:0]  w_address;
    reg  [63:0] w_data;

    reg         h1_valid;
    reg  [7:0]  h1_address;
    reg  [63:0] h1_data;

    reg  [63:0] h2_data;

    wire        issue_valid;
    wire        issue_event;
    wire        issue_drain;
    wire [7:0]  issue_address;
    wire [63:0] current_pair;
    wire [63:0] counted_pair;
    wire        drain_clk;

    // Clear all 256 words after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= 8'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'hFF) begin
                clearing <= 1'b0;
            end
        end
    end

    // Issue: clear, then drain, then the queue head
    assign issue_drain = ~clearing & drain_request;
    assign issue_event = ~clearing & ~drain_request & head_valid;
    assign issue_valid = clearing | drain_request | head_valid;
    assign head_pop = issue_event;

    assign read_enable = issue_drain | issue_event;
    assign read_address = drain_request ? drain_address : {head_slot, head_pixel};
    assign issue_address = clearing ? clear_address : read_address;

    // Stage R
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
            r_event <= 1'b0;
            r_drain <= 1'b0;
        end else begin
            r_valid <= issue_valid;
            r_event <= issue_event;
            r_drain <= issue_drain;
        end
    end

    always @(posedge clk) begin
        r_address <= issue_address;
        r_mask <= head_mask;
    end

    // Stage C, with the forwarding choice made one stage early
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            c_event <= 1'b0;
            c_drain <= 1'b0;
            c_forward_w <= 1'b0;
            c_forward_h1 <= 1'b0;
            c_forward_h2 <= 1'b0;
        end else begin
            c_valid <= r_valid;
            c_event <= r_event;
            c_drain <= r_drain;
            c_forward_w <= c_valid && (c_address == r_address);
            c_forward_h1 <= w_valid && (w_address == r_address);
            c_forward_h2 <= h1_valid && (h1_address == r_address);
        end
    end

    always @(posedge clk) begin
        c_address <= r_address;
        c_mask <= r_mask;
    end

    // Take the youngest write in flight to the same word
    assign current_pair = c_forward_w ? w_data :
                          c_forward_h1 ? h1_data :
                          c_forward_h2 ? h2_data :
                          read_pair;

    // Add one to each selected counter, saturating
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_count
            if (k < T) begin : g_used
                wire [15:0] count = current_pair[16*k+15:16*k];
                wire        bump = c_mask[k] && (count != 16'hFFFF);
                assign counted_pair[16*k+15:16*k] = count + {15'd0, bump};
            end else begin : g_unused
                assign counted_pair[16*k+15:16*k] = current_pair[16*k+15:16*k];
            end
        end
    endgenerate

    // Stage W drives the write port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_valid <= 1'b0;
            h1_valid <= 1'b0;
        end else begin
            w_valid <= c_valid;
            h1_valid <= w_valid;
        end
    end

    // Drain and clear write zero
    always @(posedge clk) begin
        w_address <= c_address;
        w_data <= c_event ? counted_pair : 64'd0;
        h1_address <= w_address;
        h1_data <= w_data;
        h2_data <= h1_data;
    end

    assign write_enable = w_valid;
    assign write_address = w_address;
    assign write_data = w_data;

    // Hold a drained pair for the readout engine
    assign drain_capture = c_valid & c_drain;

    csm_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_capture),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    always @(posedge drain_clk) begin
        drain_pair <= current_pair;
    end

endmodule
