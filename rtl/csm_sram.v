// SRAM wrapper

module csm_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    // Hold both ports idle during scan shift
    wire write_select_n = ~(write_enable & ~scan_en);
    wire read_select_n = ~(read_enable & ~scan_en);

    // Write on port 0, read on port 1
    // The read data leaves the macro after the falling edge, so the caller's capture registers sit at the dout1 pins.
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (clk),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
