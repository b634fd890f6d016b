// Tile partition

`include "csm_params.vh"

module csm_tile (
    input  wire                              clk,
    input  wire                              rst_n,
    input  wire [127:0]                      fe_height,
    input  wire [15:0]                       fe_hit,
    input  wire [3:0]                        cfg_window,
    input  wire [10*`CSM_NUM_THRESHOLDS-1:0] cfg_threshold,
    input  wire [15:0]                       cfg_mask,
    output wire [3:0]                        ev_valid,
    output wire [15:0]                       ev_pixel,
    output wire [4*`CSM_NUM_THRESHOLDS-1:0]  ev_mask,
    input  wire [3:0]                        west_hit_in,
    input  wire [3:0]                        east_hit_in,
    input  wire [31:0]                       west_peak_in,
    input  wire [31:0]                       east_peak_in,
    input  wire [15:0]                       west_state_in,
    input  wire [15:0]                       east_state_in,
    output wire [3:0]                        west_hit_out,
    output wire [3:0]                        east_hit_out,
    output wire [31:0]                       west_peak_out,
    output wire [31:0]                       east_peak_out,
    output wire [15:0]                       west_state_out,
    output wire [15:0]                       east_state_out,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                              scan_en,
    input  wire                              scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                              scan_out
);

    localparam THRESHOLDS = `CSM_NUM_THRESHOLDS;

    // Pixel state
    wire [15:0]   pixel_hit;
    wire [15:0]   pixel_open;
    wire [15:0]   pixel_closing;
    wire [127:0]  pixel_peak;
    wire [127:0]  pixel_hold;

    // Neighborhood grid of 6 x 6 places: the tile, both edge columns and the tie-off rows
    wire [35:0]   place_hit;
    wire [35:0]   place_open;
    wire [287:0]  place_hold;
    wire [287:0]  place_peak;

    reg  [2:0]                 reload_count;
    reg  [10*THRESHOLDS-1:0]   threshold;
    reg  [31:0]                west_peak_copy;
    reg  [31:0]                east_peak_copy;

    wire [15:0]   win;
    wire [15:0]   retiring;
    wire [1151:0] operand;

    genvar c;
    genvar r;
    genvar d;
    genvar l;

    // Register the settings
    // The window is stored less one, so a count of zero marks the last cycle.
    always @(posedge clk) begin
        reload_count <= cfg_window[3] ? 3'd7 : cfg_window[2:0] - 3'd1;
        threshold <= cfg_threshold;
    end

    // Copy the neighbor peaks with the closing flags
    // The retire check reads the same copies in the cycle of the hit. A neighbor that is held then had no hit in the
    // cycle before, so its copied peak equals its live one.
    always @(posedge clk) begin
        west_peak_copy <= west_peak_in;
        east_peak_copy <= east_peak_in;
    end

    // Fill the grid
    // Own peaks need no copy: a pixel that closes has no hit in its neighborhood, so the peaks around it
    // still hold one cycle later, when the decision reads them.
    generate
        for (c = 0; c < 6; c = c + 1) begin : g_place_column
            for (r = 0; r < 6; r = r + 1) begin : g_place_row
                localparam P = 6 * c + r;
                if (r == 0 || r == 5) begin : g_tie_off
                    assign place_hit[P] = 1'b0;
                    assign place_open[P] = 1'b0;
                    assign place_hold[8*P +: 8] = 8'd0;
                    assign place_peak[8*P +: 8] = 8'd0;
                end else if (c == 0) begin : g_west
                    assign place_hit[P] = west_hit_in[r-1];
                    assign place_open[P] = west_state_in[4*r-4];
                    assign place_hold[8*P +: 8] = {west_state_in[4*r-1 -: 3], 5'd0};
                    assign place_peak[8*P +: 8] = west_peak_copy[8*r-8 +: 8];
                end else if (c == 5) begin : g_east
                    assign place_hit[P] = east_hit_in[r-1];
                    assign place_open[P] = east_state_in[4*r-4];
                    assign place_hold[8*P +: 8] = {5'd0, east_state_in[4*r-1 -: 3]};
                    assign place_peak[8*P +: 8] = east_peak_copy[8*r-8 +: 8];
                end else begin : g_pixel
                    localparam Q = 4 * (c - 1) + r - 1;
                    assign place_hit[P] = pixel_hit[Q];
                    assign place_open[P] = pixel_open[Q];
                    assign place_hold[8*P +: 8] = pixel_hold[8*Q +: 8];
                    assign place_peak[8*P +: 8] = pixel_peak[8*Q +: 8];
                end
            end
        end
    endgenerate

    // Pixels and their decisions
    // Directions 0 to 7 are south-west, west, north-west, south, north, south-east, east, north-east,
    // so direction 7-d points back from the neighbor.
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            for (r = 0; r < 4; r = r + 1) begin : g_row
                localparam Q = 4 * c + r;
                wire [7:0]  neighbor_hit;
                wire [7:0]  neighbor_open;
                wire [7:0]  neighbor_holds;
                wire [63:0] neighbor_peak;
                for (d = 0; d < 8; d = d + 1) begin : g_direction
                    localparam DC = (d < 3) ? -1 : (d < 5) ? 0 : 1;
                    localparam DR = (d == 0 || d == 3 || d == 5) ? -1 : (d == 1 || d == 6) ? 0 : 1;
                    localparam N = 6 * (c + 1 + DC) + r + 1 + DR;
                    assign neighbor_hit[d] = place_hit[N];
                    assign neighbor_open[d] = place_open[N];
                    assign neighbor_holds[d] = place_hold[8*N + 7 - d];
                    assign neighbor_peak[8*d +: 8] = place_peak[8*N +: 8];
                end

                csm_tile_pixel u_pixel (
                    .clk           (clk),
                    .rst_n         (rst_n),
                    .reload_count  (reload_count),
                    .mask          (cfg_mask[Q]),
                    .fe_hit        (fe_hit[Q]),
                    .fe_height     (fe_height[8*Q +: 8]),
                    .neighbor_hit  (neighbor_hit),
                    .neighbor_open (neighbor_open),
                    .retiring      (retiring[Q]),
                    .hit           (pixel_hit[Q]),
                    .open          (pixel_open[Q]),
                    .peak          (pixel_peak[8*Q +: 8]),
                    .hold          (pixel_hold[8*Q +: 8]),
                    .closing       (pixel_closing[Q])
                );

                csm_tile_decision u_decision (
                    .clk            (clk),
                    .rst_n          (rst_n),
                    .open           (pixel_open[Q]),
                    .closing        (pixel_closing[Q]),
                    .neighbor_hit   (neighbor_hit),
                    .neighbor_open  (neighbor_open),
                    .neighbor_holds (neighbor_holds),
                    .peak           (pixel_peak[8*Q +: 8]),
                    .neighbor_peak  (neighbor_peak),
                    .win            (win[Q]),
                    .retiring       (retiring[Q]),
                    .operand        (operand[72*Q +: 72])
                );
            end
        end
    endgenerate

    // Edge columns
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_edge
            assign west_hit_out[r] = pixel_hit[r];
            assign east_hit_out[r] = pixel_hit[12+r];
            assign west_peak_out[8*r +: 8] = pixel_peak[8*r +: 8];
            assign east_peak_out[8*r +: 8] = pixel_peak[8*(12+r) +: 8];
            assign west_state_out[4*r +: 4] = {pixel_hold[8*r +: 3], pixel_open[r]};
            assign east_state_out[4*r +: 4] = {pixel_hold[8*(12+r)+5 +: 3], pixel_open[12+r]};
        end
    endgenerate

    // Event lanes, one per 2 x 2 quadrant
    generate
        for (l = 0; l < 4; l = l + 1) begin : g_lane
            localparam BASE = 8 * (l / 2) + 2 * (l % 2);

            csm_tile_lane #(
                .LANE       (l),
                .THRESHOLDS (THRESHOLDS)
            ) u_lane (
                .clk       (clk),
                .rst_n     (rst_n),
                .win       ({win[BASE+5], win[BASE+4], win[BASE+1], win[BASE]}),
                .operand   ({operand[72*(BASE+5) +: 72], operand[72*(BASE+4) +: 72],
                              operand[72*(BASE+1) +: 72], operand[72*BASE +: 72]}),
                .threshold (threshold),
                .valid     (ev_valid[l]),
                .pixel     (ev_pixel[4*l +: 4]),
                .mask      (ev_mask[THRESHOLDS*l +: THRESHOLDS])
            );
        end
    endgenerate

    // Tie off the scan output until the flow stitches the chain
    assign scan_out = 1'b0;

endmodule
