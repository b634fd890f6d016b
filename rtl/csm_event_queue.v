// Event queue of one tile

`include "csm_params.vh"

module csm_event_queue (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             scan_en,
    input  wire [3:0]                       ev_valid,
    input  wire [15:0]                      ev_pixel,
    input  wire [4*`CSM_NUM_THRESHOLDS-1:0] ev_mask,
    input  wire [3:0]                       entry_slot,
    input  wire                             entry_overrun,
    input  wire                             clearing,
    input  wire                             pop,
    output wire                             head_valid,
    output wire [3:0]                       head_pixel,
    output wire [`CSM_NUM_THRESHOLDS-1:0]   head_mask,
    output wire [3:0]                       head_slot,
    output reg  [2:0]                       zero_drops,
    output reg  [2:0]                       overrun_drops,
    output reg  [2:0]                       queue_drops
);

    localparam T = `CSM_NUM_THRESHOLDS;
    localparam WIDTH = T + 8;

    reg  [3:0]       count;
    reg  [2:0]       write_pointer;
    reg  [2:0]       read_pointer;

    wire [3:0]       passed;
    wire [3:0]       zero_lane;
    wire [3:0]       overrun_lane;
    wire [3:0]       eligible;
    wire [3:0]       accepted;
    wire [3:0]       queue_lane;
    wire [2:0]       offset0;
    wire [2:0]       offset1;
    wire [2:0]       offset2;
    wire [2:0]       offset3;
    wire [2:0]       position0;
    wire [2:0]       position1;
    wire [2:0]       position2;
    wire [2:0]       position3;
    wire [3:0]       space;
    wire [2:0]       accepted_count;
    wire [8*WIDTH-1:0] entries;
    wire [WIDTH-1:0] head;

    // Sort each lane by the first drop rule that applies
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            assign passed[l] = |ev_mask[T*l+T-1:T*l];
            assign zero_lane[l] = ev_valid[l] & ~passed[l];
            assign overrun_lane[l] = ev_valid[l] & passed[l] & entry_overrun;
            assign eligible[l] = ev_valid[l] & passed[l] & ~entry_overrun & ~clearing;
            assign queue_lane[l] = ev_valid[l] & passed[l] & ~entry_overrun & ~accepted[l];
        end
    endgenerate

    // Place lanes in order, up to the space at the start of the cycle
    assign offset0 = 3'd0;
    assign offset1 = {2'd0, eligible[0]};
    assign offset2 = offset1 + {2'd0, eligible[1]};
    assign offset3 = offset2 + {2'd0, eligible[2]};
    assign space = 4'd8 - count;

    assign accepted[0] = eligible[0] & ({1'b0, offset0} < space);
    assign accepted[1] = eligible[1] & ({1'b0, offset1} < space);
    assign accepted[2] = eligible[2] & ({1'b0, offset2} < space);
    assign accepted[3] = eligible[3] & ({1'b0, offset3} < space);

    assign position0 = write_pointer + offset0;
    assign position1 = write_pointer + offset1;
    assign position2 = write_pointer + offset2;
    assign position3 = write_pointer + offset3;

    assign accepted_count = {2'd0, accepted[0]} + {2'd0, accepted[1]} + {2'd0, accepted[2]} + {2'd0, accepted[3]};

    // Entries, each on its own gated clock
    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_entry
            localparam [2:0] INDEX = j;
            wire [3:0]       take;
            wire             entry_clk;
            reg  [WIDTH-1:0] entry;
            reg  [WIDTH-1:0] lane_data;

            assign take[0] = accepted[0] & (position0 == INDEX);
            assign take[1] = accepted[1] & (position1 == INDEX);
            assign take[2] = accepted[2] & (position2 == INDEX);
            assign take[3] = accepted[3] & (position3 == INDEX);

            always @(*) begin
                case (take)
                    4'b0001: lane_data = {entry_slot, ev_pixel[3:0], ev_mask[T-1:0]};
                    4'b0010: lane_data = {entry_slot, ev_pixel[7:4], ev_mask[2*T-1:T]};
                    4'b0100: lane_data = {entry_slot, ev_pixel[11:8], ev_mask[3*T-1:2*T]};
                    default: lane_data = {entry_slot, ev_pixel[15:12], ev_mask[4*T-1:3*T]};
                endcase
            end

            csm_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (|take),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry <= lane_data;
            end

            assign entries[WIDTH*j+WIDTH-1:WIDTH*j] = entry;
        end
    endgenerate

    // Pointers and fill level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
        end else begin
            count <= count + {1'b0, accepted_count} - {3'd0, pop};
            write_pointer <= write_pointer + accepted_count;
            read_pointer <= read_pointer + {2'd0, pop};
        end
    end

    // Oldest event
    assign head = entries[WIDTH*read_pointer+:WIDTH];
    assign head_valid = (count != 4'd0);
    assign head_slot = head[WIDTH-1:WIDTH-4];
    assign head_pixel = head[T+3:T];
    assign head_mask = head[T-1:0];

    // Drops of this cycle, for the counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_drops <= 3'd0;
            overrun_drops <= 3'd0;
            queue_drops <= 3'd0;
        end else begin
            zero_drops <= {2'd0, zero_lane[0]} + {2'd0, zero_lane[1]} + {2'd0, zero_lane[2]} + {2'd0, zero_lane[3]};
            overrun_drops <= {2'd0, overrun_lane[0]} + {2'd0, overrun_lane[1]} + {2'd0, overrun_lane[2]} + {2'd0, overrun_lane[3]};
            queue_drops <= {2'd0, queue_lane[0]} + {2'd0, queue_lane[1]} + {2'd0, queue_lane[2]} + {2'd0, queue_lane[3]};
        end
    end

endmodule
