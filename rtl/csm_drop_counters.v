// Drop counters

module csm_drop_counters (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [11:0] zero_drops,
    input  wire [11:0] overrun_drops,
    input  wire [11:0] queue_drops,
    output reg  [15:0] drop_zero,
    output reg  [15:0] drop_overrun,
    output wire [63:0] drop_queue,
    output reg         queue_drop_event
);

    reg  [4:0] zero_sum;
    reg  [4:0] overrun_sum;

    wire [16:0] zero_total;
    wire [16:0] overrun_total;

    // Add up the four tiles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            zero_sum <= 5'd0;
            overrun_sum <= 5'd0;
            queue_drop_event <= 1'b0;
        end else begin
            zero_sum <= {2'd0, zero_drops[2:0]} + {2'd0, zero_drops[5:3]} + {2'd0, zero_drops[8:6]} + {2'd0, zero_drops[11:9]};
            overrun_sum <= {2'd0, overrun_drops[2:0]} + {2'd0, overrun_drops[5:3]} + {2'd0, overrun_drops[8:6]} + {2'd0, overrun_drops[11:9]};
            queue_drop_event <= |queue_drops;
        end
    end

    // Count, saturating at 0xFFFF
    assign zero_total = {1'b0, drop_zero} + {12'd0, zero_sum};
    assign overrun_total = {1'b0, drop_overrun} + {12'd0, overrun_sum};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_zero <= 16'd0;
            drop_overrun <= 16'd0;
        end else begin
            drop_zero <= zero_total[16] ? 16'hFFFF : zero_total[15:0];
            drop_overrun <= overrun_total[16] ? 16'hFFFF : overrun_total[15:0];
        end
    end

    // Queue drops of each tile
    genvar t;
    generate
        for (t = 0; t < 4; t = t + 1) begin : g_queue
            reg  [15:0] count;
            wire [16:0] total;

            assign total = {1'b0, count} + {14'd0, queue_drops[3*t+2:3*t]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= 16'd0;
                end else begin
                    count <= total[16] ? 16'hFFFF : total[15:0];
                end
            end

            assign drop_queue[16*t+15:16*t] = count;
        end
    endgenerate

endmodule
