// Pixel window cell

module csm_tile_pixel (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [2:0] reload_count,
    input  wire       mask,
    input  wire       fe_hit,
    input  wire [7:0] fe_height,
    input  wire [7:0] neighbor_hit,
    input  wire [7:0] neighbor_open,
    input  wire       retiring,
    output reg        hit,
    output reg        open,
    output reg  [7:0] peak,
    output reg  [7:0] hold,
    output wire       closing
);

    reg  [7:0] height;
    reg  [2:0] remaining;

    wire       reload;
    wire       last;
    wire       take_height;

    // Register the front-end hit, dropped while masked
    // The mask gates the hit ahead of this register, because the register also drives the neighbor tile.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hit <= 1'b0;
        else
            hit <= fe_hit & ~mask;
    end

    // Load the height only with its hit, so it needs no reset
    always @(posedge clk) begin
        if (fe_hit)
            height <= fe_height;
    end

    // Reload on any hit in the neighborhood
    assign reload = hit | (|neighbor_hit);
    assign last = (remaining == 3'd0);
    assign closing = open & last & ~reload;

    // Count the window down
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            remaining <= 3'd0;
        else if (reload)
            remaining <= reload_count;
        else if (open)
            remaining <= remaining - 3'd1;
    end

    // Open on a hit, close after the last cycle or on retiring, and go idle when masked
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            open <= 1'b0;
        else
            open <= ~mask & (hit | (open & ~closing & ~retiring));
    end

    // Keep the larger height while open, start afresh after retiring
    assign take_height = hit & (~open | retiring | (height > peak));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peak <= 8'd0;
        else if (take_height)
            peak <= height;
    end

    // Update the hold set
    // A neighbor that closes or retires in this cycle leaves the set one cycle late, because a neighbor across the tile
    // edge shows no count. It is no longer open by then, so it never takes a decision or a sum from this peak.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            hold <= 8'd0;
        else
            hold <= {8{~hit}} & (hold | {8{closing | retiring}}) & neighbor_open;
    end

endmodule
