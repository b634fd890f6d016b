// Counter bank of two SRAMs

module csm_bank (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output reg  [63:0] read_pair
);

    wire [31:0] low_data;
    wire [31:0] high_data;

    // Counters 0 and 1
    csm_sram u_low (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[31:0]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (low_data)
    );

    // Counters 2 and 3
    csm_sram u_high (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data[63:32]),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (high_data)
    );

    // Read data settles after the falling edge, so these registers take it straight from the pins, on the macros' own clock.
    always @(posedge clk) begin
        read_pair <= {high_data, low_data};
    end

endmodule
