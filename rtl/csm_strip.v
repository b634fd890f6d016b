// Battenkill-CSM strip

`include "csm_params.vh"

module csm_strip (
    // North edge
    input  wire [511:0] fe_height,
    input  wire [63:0]  fe_hit,
    output wire [3:0]   fe_clk,

    // South edge
    output wire [31:0]  ro_data,
    output wire         ro_valid,
    input  wire         ro_ready,
    input  wire         ro_frame,
    input  wire         ref_clk,
    input  wire         rst_n,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    // West edge
    output wire         s_axi_aclk,
    input  wire         s_axi_aresetn,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [7:0]   s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp
);

    localparam T = `CSM_NUM_THRESHOLDS;

    // Clocks and resets
    wire           core_clk;
    wire           axi_clk;
    wire           axi_enable;
    wire           forward_enable;
    wire           core_rst_n;
    wire           axi_rst_n;
    wire           pending_rst_n;
    wire           config_rst_n;
    wire [7:0]     pll_cfg;
    wire           pll_request;
    wire           pll_acknowledge;

    // Settings
    wire [3:0]     shadow_window;
    wire [10*T-1:0] shadow_threshold;
    wire           commit_request;
    wire           commit_pending;
    wire [3:0]     active_window;
    wire [10*T-1:0] active_threshold;
    wire [10*T-1:0] tile_threshold;
    wire [63:0]    shadow_mask;
    wire [31:0]    settings_read;
    wire [63:0]    active_mask;

    // Tile edges, three boundaries
    wire [11:0]    eastbound_hit;
    wire [95:0]    eastbound_peak;
    wire [47:0]    eastbound_state;
    wire [11:0]    westbound_hit;
    wire [95:0]    westbound_peak;
    wire [47:0]    westbound_state;

    // Event lanes and queues
    wire [15:0]    ev_valid;
    wire [63:0]    ev_pixel;
    wire [16*T-1:0] ev_mask;
    wire [3:0]     head_valid;
    wire [15:0]    head_pixel;
    wire [4*T-1:0] head_mask;
    wire [15:0]    head_slot;
    wire [3:0]     head_pop;
    wire [11:0]    zero_drops;
    wire [11:0]    overrun_drops;
    wire [11:0]    queue_drops;

    // Counter pipelines and banks
    wire [3:0]     clearing;
    wire           any_clearing;
    wire [3:0]     drain_request;
    wire [15:0]    drain_pixel;
    wire [3:0]     drain_capture;
    wire [255:0]   drain_pair;
    wire [3:0]     read_enable;
    wire [31:0]    read_address;
    wire [255:0]   read_pair;
    wire [3:0]     write_enable;
    wire [31:0]    write_address;
    wire [255:0]   write_data;

    // Frame control
    wire [15:0]    frame_number;
    wire [4:0]     closed_count;
    wire           overrun_event;
    wire [3:0]     entry_slot;
    wire           entry_overrun;
    wire [3:0]     drain_slot;
    wire           drain_busy;
    wire           drain_after_run;
    wire [15:0]    drain_number;
    wire           frame_ready;
    wire           frame_done;

    // Drop counters
    wire [15:0]    drop_read;
    wire           queue_drop_event;

    assign any_clearing = |clearing;

    // The strip's own chains are stitched by the scan flow
    assign scan_out[7:4] = 4'd0;

    csm_clock_gen u_clock_gen (
        .ref_clk         (ref_clk),
        .scan_clk        (scan_clk),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .rst_n           (rst_n),
        .pll_request     (pll_request),
        .pll_cfg         (pll_cfg),
        .pll_acknowledge (pll_acknowledge),
        .core_clk        (core_clk),
        .axi_clk         (axi_clk),
        .s_axi_aclk      (s_axi_aclk),
        .fe_clk          (fe_clk),
        .forward_enable  (forward_enable),
        .axi_enable      (axi_enable)
    );

    csm_reset_gen u_reset_gen (
        .core_clk       (core_clk),
        .axi_clk        (axi_clk),
        .rst_n          (rst_n),
        .s_axi_aresetn  (s_axi_aresetn),
        .forward_enable (forward_enable),
        .test_mode      (test_mode),
        .core_rst_n     (core_rst_n),
        .axi_rst_n      (axi_rst_n),
        .pending_rst_n  (pending_rst_n),
        .config_rst_n   (config_rst_n)
    );

    // Tile 0
    csm_tile u_tile0 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .fe_height      (fe_height[127:0]),
        .fe_hit         (fe_hit[15:0]),
        .cfg_window     (active_window),
        .cfg_threshold  (tile_threshold),
        .cfg_mask       (active_mask[15:0]),
        .ev_valid       (ev_valid[3:0]),
        .ev_pixel       (ev_pixel[15:0]),
        .ev_mask        (ev_mask[4*T-1:0]),
        .west_hit_in    (4'd0),
        .west_peak_in   (32'd0),
        .west_state_in  (16'd0),
        .west_hit_out   (),
        .west_peak_out  (),
        .west_state_out (),
        .east_hit_in    (westbound_hit[3:0]),
        .east_peak_in   (westbound_peak[31:0]),
        .east_state_in  (westbound_state[15:0]),
        .east_hit_out   (eastbound_hit[3:0]),
        .east_peak_out  (eastbound_peak[31:0]),
        .east_state_out (eastbound_state[15:0]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[0]),
        .scan_out       (scan_out[0])
    );

    // Tile 1
    csm_tile u_tile1 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .fe_height      (fe_height[255:128]),
        .fe_hit         (fe_hit[31:16]),
        .cfg_window     (active_window),
        .cfg_threshold  (tile_threshold),
        .cfg_mask       (active_mask[31:16]),
        .ev_valid       (ev_valid[7:4]),
        .ev_pixel       (ev_pixel[31:16]),
        .ev_mask        (ev_mask[8*T-1:4*T]),
        .west_hit_in    (eastbound_hit[3:0]),
        .west_peak_in   (eastbound_peak[31:0]),
        .west_state_in  (eastbound_state[15:0]),
        .west_hit_out   (westbound_hit[3:0]),
        .west_peak_out  (westbound_peak[31:0]),
        .west_state_out (westbound_state[15:0]),
        .east_hit_in    (westbound_hit[7:4]),
        .east_peak_in   (westbound_peak[63:32]),
        .east_state_in  (westbound_state[31:16]),
        .east_hit_out   (eastbound_hit[7:4]),
        .east_peak_out  (eastbound_peak[63:32]),
        .east_state_out (eastbound_state[31:16]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[1]),
        .scan_out       (scan_out[1])
    );

    // Tile 2
    csm_tile u_tile2 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .fe_height      (fe_height[383:256]),
        .fe_hit         (fe_hit[47:32]),
        .cfg_window     (active_window),
        .cfg_threshold  (tile_threshold),
        .cfg_mask       (active_mask[47:32]),
        .ev_valid       (ev_valid[11:8]),
        .ev_pixel       (ev_pixel[47:32]),
        .ev_mask        (ev_mask[12*T-1:8*T]),
        .west_hit_in    (eastbound_hit[7:4]),
        .west_peak_in   (eastbound_peak[63:32]),
        .west_state_in  (eastbound_state[31:16]),
        .west_hit_out   (westbound_hit[7:4]),
        .west_peak_out  (westbound_peak[63:32]),
        .west_state_out (westbound_state[31:16]),
        .east_hit_in    (westbound_hit[11:8]),
        .east_peak_in   (westbound_peak[95:64]),
        .east_state_in  (westbound_state[47:32]),
        .east_hit_out   (eastbound_hit[11:8]),
        .east_peak_out  (eastbound_peak[95:64]),
        .east_state_out (eastbound_state[47:32]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[2]),
        .scan_out       (scan_out[2])
    );

    // Tile 3
    csm_tile u_tile3 (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .fe_height      (fe_height[511:384]),
        .fe_hit         (fe_hit[63:48]),
        .cfg_window     (active_window),
        .cfg_threshold  (tile_threshold),
        .cfg_mask       (active_mask[63:48]),
        .ev_valid       (ev_valid[15:12]),
        .ev_pixel       (ev_pixel[63:48]),
        .ev_mask        (ev_mask[16*T-1:12*T]),
        .west_hit_in    (eastbound_hit[11:8]),
        .west_peak_in   (eastbound_peak[95:64]),
        .west_state_in  (eastbound_state[47:32]),
        .west_hit_out   (westbound_hit[11:8]),
        .west_peak_out  (westbound_peak[95:64]),
        .west_state_out (westbound_state[47:32]),
        .east_hit_in    (4'd0),
        .east_peak_in   (32'd0),
        .east_state_in  (16'd0),
        .east_hit_out   (),
        .east_peak_out  (),
        .east_state_out (),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3]),
        .scan_out       (scan_out[3])
    );

    // Bank 0
    csm_event_queue u_queue0 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ev_valid      (ev_valid[3:0]),
        .ev_pixel      (ev_pixel[15:0]),
        .ev_mask       (ev_mask[4*T-1:0]),
        .entry_slot    (entry_slot),
        .entry_overrun (entry_overrun),
        .clearing      (clearing[0]),
        .pop           (head_pop[0]),
        .head_valid    (head_valid[0]),
        .head_pixel    (head_pixel[3:0]),
        .head_mask     (head_mask[T-1:0]),
        .head_slot     (head_slot[3:0]),
        .zero_drops    (zero_drops[2:0]),
        .overrun_drops (overrun_drops[2:0]),
        .queue_drops   (queue_drops[2:0])
    );

    csm_counter u_counter0 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid[0]),
        .head_pixel    (head_pixel[3:0]),
        .head_mask     (head_mask[T-1:0]),
        .head_slot     (head_slot[3:0]),
        .head_pop      (head_pop[0]),
        .drain_request (drain_request[0]),
        .drain_address ({drain_slot, drain_pixel[3:0]}),
        .drain_capture (drain_capture[0]),
        .drain_pair    (drain_pair[63:0]),
        .clearing      (clearing[0]),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_pair     (read_pair[63:0]),
        .write_enable  (write_enable[0]),
        .write_address (write_address[7:0]),
        .write_data    (write_data[63:0])
    );

    csm_bank u_bank0 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable[0]),
        .write_address (write_address[7:0]),
        .write_data    (write_data[63:0]),
        .read_enable   (read_enable[0]),
        .read_address  (read_address[7:0]),
        .read_pair     (read_pair[63:0])
    );

    // Bank 1
    csm_event_queue u_queue1 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ev_valid      (ev_valid[7:4]),
        .ev_pixel      (ev_pixel[31:16]),
        .ev_mask       (ev_mask[8*T-1:4*T]),
        .entry_slot    (entry_slot),
        .entry_overrun (entry_overrun),
        .clearing      (clearing[1]),
        .pop           (head_pop[1]),
        .head_valid    (head_valid[1]),
        .head_pixel    (head_pixel[7:4]),
        .head_mask     (head_mask[2*T-1:1*T]),
        .head_slot     (head_slot[7:4]),
        .zero_drops    (zero_drops[5:3]),
        .overrun_drops (overrun_drops[5:3]),
        .queue_drops   (queue_drops[5:3])
    );

    csm_counter u_counter1 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid[1]),
        .head_pixel    (head_pixel[7:4]),
        .head_mask     (head_mask[2*T-1:1*T]),
        .head_slot     (head_slot[7:4]),
        .head_pop      (head_pop[1]),
        .drain_request (drain_request[1]),
        .drain_address ({drain_slot, drain_pixel[7:4]}),
        .drain_capture (drain_capture[1]),
        .drain_pair    (drain_pair[127:64]),
        .clearing      (clearing[1]),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_pair     (read_pair[127:64]),
        .write_enable  (write_enable[1]),
        .write_address (write_address[15:8]),
        .write_data    (write_data[127:64])
    );

    csm_bank u_bank1 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable[1]),
        .write_address (write_address[15:8]),
        .write_data    (write_data[127:64]),
        .read_enable   (read_enable[1]),
        .read_address  (read_address[15:8]),
        .read_pair     (read_pair[127:64])
    );

    // Bank 2
    csm_event_queue u_queue2 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ev_valid      (ev_valid[11:8]),
        .ev_pixel      (ev_pixel[47:32]),
        .ev_mask       (ev_mask[12*T-1:8*T]),
        .entry_slot    (entry_slot),
        .entry_overrun (entry_overrun),
        .clearing      (clearing[2]),
        .pop           (head_pop[2]),
        .head_valid    (head_valid[2]),
        .head_pixel    (head_pixel[11:8]),
        .head_mask     (head_mask[3*T-1:2*T]),
        .head_slot     (head_slot[11:8]),
        .zero_drops    (zero_drops[8:6]),
        .overrun_drops (overrun_drops[8:6]),
        .queue_drops   (queue_drops[8:6])
    );

    csm_counter u_counter2 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid[2]),
        .head_pixel    (head_pixel[11:8]),
        .head_mask     (head_mask[3*T-1:2*T]),
        .head_slot     (head_slot[11:8]),
        .head_pop      (head_pop[2]),
        .drain_request (drain_request[2]),
        .drain_address ({drain_slot, drain_pixel[11:8]}),
        .drain_capture (drain_capture[2]),
        .drain_pair    (drain_pair[191:128]),
        .clearing      (clearing[2]),
        .read_enable   (read_enable[2]),
        .read_address  (read_address[23:16]),
        .read_pair     (read_pair[191:128]),
        .write_enable  (write_enable[2]),
        .write_address (write_address[23:16]),
        .write_data    (write_data[191:128])
    );

    csm_bank u_bank2 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable[2]),
        .write_address (write_address[23:16]),
        .write_data    (write_data[191:128]),
        .read_enable   (read_enable[2]),
        .read_address  (read_address[23:16]),
        .read_pair     (read_pair[191:128])
    );

    // Bank 3
    csm_event_queue u_queue3 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .ev_valid      (ev_valid[15:12]),
        .ev_pixel      (ev_pixel[63:48]),
        .ev_mask       (ev_mask[16*T-1:12*T]),
        .entry_slot    (entry_slot),
        .entry_overrun (entry_overrun),
        .clearing      (clearing[3]),
        .pop           (head_pop[3]),
        .head_valid    (head_valid[3]),
        .head_pixel    (head_pixel[15:12]),
        .head_mask     (head_mask[4*T-1:3*T]),
        .head_slot     (head_slot[15:12]),
        .zero_drops    (zero_drops[11:9]),
        .overrun_drops (overrun_drops[11:9]),
        .queue_drops   (queue_drops[11:9])
    );

    csm_counter u_counter3 (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .head_valid    (head_valid[3]),
        .head_pixel    (head_pixel[15:12]),
        .head_mask     (head_mask[4*T-1:3*T]),
        .head_slot     (head_slot[15:12]),
        .head_pop      (head_pop[3]),
        .drain_request (drain_request[3]),
        .drain_address ({drain_slot, drain_pixel[15:12]}),
        .drain_capture (drain_capture[3]),
        .drain_pair    (drain_pair[255:192]),
        .clearing      (clearing[3]),
        .read_enable   (read_enable[3]),
        .read_address  (read_address[31:24]),
        .read_pair     (read_pair[255:192]),
        .write_enable  (write_enable[3]),
        .write_address (write_address[31:24]),
        .write_data    (write_data[255:192])
    );

    csm_bank u_bank3 (
        .clk           (core_clk),
        .scan_en       (scan_en),
        .write_enable  (write_enable[3]),
        .write_address (write_address[31:24]),
        .write_data    (write_data[255:192]),
        .read_enable   (read_enable[3]),
        .read_address  (read_address[31:24]),
        .read_pair     (read_pair[255:192])
    );

    csm_frame_control u_frame_control (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .ro_frame        (ro_frame),
        .frame_done      (frame_done),
        .frame_number    (frame_number),
        .closed_count    (closed_count),
        .overrun_event   (overrun_event),
        .entry_slot      (entry_slot),
        .entry_overrun   (entry_overrun),
        .drain_slot      (drain_slot),
        .drain_busy      (drain_busy),
        .drain_after_run (drain_after_run),
        .drain_number    (drain_number),
        .frame_ready     (frame_ready)
    );

    csm_readout u_readout (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .ro_ready        (ro_ready),
        .ro_data         (ro_data),
        .ro_valid        (ro_valid),
        .clearing        (any_clearing),
        .drain_slot      (drain_slot),
        .drain_busy      (drain_busy),
        .drain_after_run (drain_after_run),
        .drain_number    (drain_number),
        .frame_ready     (frame_ready),
        .head_valid      (head_valid),
        .head_slot       (head_slot),
        .drain_capture   (drain_capture),
        .drain_pair      (drain_pair),
        .drain_request   (drain_request),
        .drain_pixel     (drain_pixel),
        .frame_done      (frame_done)
    );

    csm_settings u_settings (
        .clk              (core_clk),
        .core_rst_n       (core_rst_n),
        .axi_rst_n        (axi_rst_n),
        .pending_rst_n    (pending_rst_n),
        .scan_en          (scan_en),
        .axi_enable       (axi_enable),
        .ro_frame         (ro_frame),
        .commit_request   (commit_request),
        .shadow_window    (shadow_window),
        .shadow_threshold (shadow_threshold),
        .shadow_mask      (shadow_mask),
        .commit_pending   (commit_pending),
        .active_window    (active_window),
        .active_threshold (active_threshold),
        .active_mask      (active_mask),
        .tile_threshold   (tile_threshold),
        .read_word        (s_axi_araddr[7:2]),
        .settings_read    (settings_read)
    );

    csm_drop_counters u_drop_counters (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .zero_drops       (zero_drops),
        .overrun_drops    (overrun_drops),
        .queue_drops      (queue_drops),
        .read_word        (s_axi_araddr[7:2]),
        .drop_read        (drop_read),
        .queue_drop_event (queue_drop_event)
    );

    csm_registers u_registers (
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_rst_n),
        .config_rst_n     (config_rst_n),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .axi_enable       (axi_enable),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .shadow_window    (shadow_window),
        .shadow_threshold (shadow_threshold),
        .shadow_mask      (shadow_mask),
        .commit_request   (commit_request),
        .pll_cfg          (pll_cfg),
        .pll_request      (pll_request),
        .pll_acknowledge  (pll_acknowledge),
        .test_mode        (test_mode),
        .rst_n            (rst_n),
        .commit_pending   (commit_pending),
        .overrun_event    (overrun_event),
        .queue_drop_event (queue_drop_event),
        .clearing         (any_clearing),
        .frame_number     (frame_number),
        .closed_count     (closed_count),
        .settings_read    (settings_read),
        .drop_read        (drop_read)
    );

endmodule
