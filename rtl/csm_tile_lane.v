// Event lane

module csm_tile_lane #(
    parameter LANE = 0,
    parameter THRESHOLDS = 4
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire [3:0]               win,
    input  wire [287:0]             operand,
    input  wire [10*THRESHOLDS-1:0] threshold,
    output reg                      valid,
    output reg  [3:0]               pixel,
    output reg  [THRESHOLDS-1:0]    mask
);

    localparam [1:0] QUADRANT = LANE;

    reg        select_valid;
    reg        select_column;
    reg        select_row;
    reg [71:0] select_operand;

    reg        sum_valid;
    reg        sum_column;
    reg        sum_row;
    reg [9:0]  sum_south_west;
    reg [9:0]  sum_north_west;
    reg [9:0]  sum_south_east;
    reg [9:0]  sum_north_east;

    wire [71:0] winner_operand;
    wire [9:0]  own;
    wire [9:0]  south_west;
    wire [9:0]  west;
    wire [9:0]  north_west;
    wire [9:0]  south;
    wire [9:0]  north;
    wire [9:0]  south_east;
    wire [9:0]  east;
    wire [9:0]  north_east;

    wire [THRESHOLDS-1:0] passed;

    genvar k;

    // Pick the quadrant's winner, never more than one per cycle
    assign winner_operand = ({72{win[0]}} & operand[71:0])
                          | ({72{win[1]}} & operand[143:72])
                          | ({72{win[2]}} & operand[215:144])
                          | ({72{win[3]}} & operand[287:216]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_column <= 1'b0;
            select_row <= 1'b0;
        end else begin
            select_valid <= |win;
            select_column <= win[2] | win[3];
            select_row <= win[1] | win[3];
        end
    end

    always @(posedge clk) begin
        select_operand <= winner_operand;
    end

    // Add the four 2x2 corner sums
    assign own = {2'b00, select_operand[7:0]};
    assign south_west = {2'b00, select_operand[15:8]};
    assign west = {2'b00, select_operand[23:16]};
    assign north_west = {2'b00, select_operand[31:24]};
    assign south = {2'b00, select_operand[39:32]};
    assign north = {2'b00, select_operand[47:40]};
    assign south_east = {2'b00, select_operand[55:48]};
    assign east = {2'b00, select_operand[63:56]};
    assign north_east = {2'b00, select_operand[71:64]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_column <= 1'b0;
            sum_row <= 1'b0;
        end else begin
            sum_valid <= select_valid;
            sum_column <= select_column;
            sum_row <= select_row;
        end
    end

    always @(posedge clk) begin
        sum_south_west <= own + south_west + west + south;
        sum_north_west <= own + west + north_west + north;
        sum_south_east <= own + south + south_east + east;
        sum_north_east <= own + north + east + north_east;
    end

    // Compare every sum with every threshold
    // The largest sum reaches a threshold exactly when some sum does, so the maximum itself is never formed.
    generate
        for (k = 0; k < THRESHOLDS; k = k + 1) begin : g_threshold
            wire [9:0] level;
            assign level = threshold[10*k +: 10];
            assign passed[k] = (sum_south_west >= level)
                             | (sum_north_west >= level)
                             | (sum_south_east >= level)
                             | (sum_north_east >= level);
        end
    endgenerate

    // Drive the lane, all zero between events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            pixel <= 4'd0;
            mask <= {THRESHOLDS{1'b0}};
        end else begin
            valid <= sum_valid;
            pixel <= {QUADRANT[1] & sum_valid, sum_column, QUADRANT[0] & sum_valid, sum_row};
            mask <= {THRESHOLDS{sum_valid}} & passed;
        end
    end

endmodule
