// AXI reset at capture edges

`timescale 1ns/1ps
`include "csm_params.vh"

module axi_reset_tb;

    localparam integer T = `CSM_NUM_THRESHOLDS;

    parameter real START_TIMEOUT_NS = 20000.0;
    parameter real EDGE_TIMEOUT_NS = 40000.0;
    parameter real RESTART_TIMEOUT_NS = 30000.0;
    parameter real RECOVER_TIMEOUT_NS = 60000.0;
    parameter real RESET_LOW_NS = 100.0;
    parameter real DRIVE_NS = 3.0;
    parameter real STOPPED_NS = 200.0;
    parameter integer ERROR_LIMIT = 40;

    // Register addresses
    localparam [7:0] WINDOW = 8'h04;
    localparam [7:0] COMMIT = 8'h08;
    localparam [7:0] STATUS = 8'h0C;
    localparam [7:0] ACTIVE_WINDOW = 8'h14;
    localparam [7:0] PLL_CFG = 8'h30;
    localparam [7:0] THRESHOLD0 = 8'h40;
    localparam [7:0] ACTIVE_THRESHOLD0 = 8'h50;
    localparam [7:0] MASK0 = 8'h60;
    localparam [7:0] MASK1 = 8'h64;
    localparam [7:0] ACTIVE_MASK0 = 8'h68;
    localparam [7:0] ACTIVE_MASK1 = 8'h6C;

    // Old set, committed set and the pending set's reset values
    localparam [3:0]  OLD_WINDOW = 4'd6;
    localparam [3:0]  NEW_WINDOW = 4'd8;
    localparam [3:0]  RESET_WINDOW = 4'd4;
    localparam [63:0] OLD_MASK = 64'h0f0f33cc_5555aaaa;
    localparam [63:0] NEW_MASK = 64'hf0f0cc33_aaaa5555;
    localparam [63:0] RESET_MASK = 64'd0;
    localparam [39:0] RESET_THRESHOLDS = {10'd256, 10'd128, 10'd64, 10'd32};

    // PLL setting before and after the write
    localparam [7:0] PLL_OLD = 8'h34;
    localparam [7:0] PLL_NEW = 8'h44;

    // Inputs, every one at a known value
    reg  [511:0] fe_height = 512'd0;
    reg  [63:0]  fe_hit = 64'd0;
    reg          ro_ready = 1'b1;
    reg          ro_frame = 1'b0;
    reg          ref_clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          scan_clk = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [7:0]   scan_in = 8'd0;
    reg          s_axi_aresetn = 1'b0;
    reg          s_axi_awvalid = 1'b0;
    reg  [7:0]   s_axi_awaddr = 8'd0;
    reg          s_axi_wvalid = 1'b0;
    reg  [31:0]  s_axi_wdata = 32'd0;
    reg  [3:0]   s_axi_wstrb = 4'd0;
    reg          s_axi_bready = 1'b1;
    reg          s_axi_arvalid = 1'b0;
    reg  [7:0]   s_axi_araddr = 8'd0;
    reg          s_axi_rready = 1'b1;

    // Outputs
    wire [3:0]   fe_clk;
    wire [31:0]  ro_data;
    wire         ro_valid;
    wire [7:0]   scan_out;
    wire         s_axi_aclk;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire         s_axi_bvalid;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_arready;
    wire         s_axi_rvalid;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;

    csm_strip dut (
        .fe_height     (fe_height),
        .fe_hit        (fe_hit),
        .fe_clk        (fe_clk),
        .ro_data       (ro_data),
        .ro_valid      (ro_valid),
        .ro_ready      (ro_ready),
        .ro_frame      (ro_frame),
        .ref_clk       (ref_clk),
        .rst_n         (rst_n),
        .scan_clk      (scan_clk),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axi_aclk    (s_axi_aclk),
        .s_axi_aresetn (s_axi_aresetn),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp)
    );

    // Quiet the SRAM models, which report every access
    defparam dut.u_bank0.u_low.u_macro.VERBOSE = 0;
    defparam dut.u_bank0.u_high.u_macro.VERBOSE = 0;
    defparam dut.u_bank1.u_low.u_macro.VERBOSE = 0;
    defparam dut.u_bank1.u_high.u_macro.VERBOSE = 0;
    defparam dut.u_bank2.u_low.u_macro.VERBOSE = 0;
    defparam dut.u_bank2.u_high.u_macro.VERBOSE = 0;
    defparam dut.u_bank3.u_low.u_macro.VERBOSE = 0;
    defparam dut.u_bank3.u_high.u_macro.VERBOSE = 0;

    // Settings as the tiles see them, and the PLL's side
    wire [3:0]    tile_window = dut.u_tile0.cfg_window;
    wire [10*T-1:0] tile_threshold = dut.u_tile0.cfg_threshold;
    wire [10*T-1:0] active_threshold = dut.u_settings.active_threshold;
    wire [63:0]   tile_mask = {dut.u_tile3.cfg_mask, dut.u_tile2.cfg_mask, dut.u_tile1.cfg_mask, dut.u_tile0.cfg_mask};
    wire [3:0]    tile_windows_differ = {dut.u_tile3.cfg_window !== tile_window, dut.u_tile2.cfg_window !== tile_window,
                                         dut.u_tile1.cfg_window !== tile_window, 1'b0};
    wire [7:0]    register_pll_cfg = dut.u_registers.pll_cfg;
    wire          register_pll_request = dut.u_registers.pll_request;
    wire [7:0]    pll_bits = dut.u_clock_gen.u_pll.cfg;
    wire          pll_lock = dut.u_clock_gen.u_pll.lock;
    wire          core_clk = dut.core_clk;
    wire          core_rst_n = dut.core_rst_n;

    // 20 MHz reference
    always #25 ref_clk = ~ref_clk;

    // Keep the times of the clock edges
    realtime core_rise = -1.0;
    realtime core_period = 12.5;
    realtime aclk_rise = -1.0;
    integer  aclk_rises = 0;
    always @(posedge core_clk) begin
        if (core_rise >= 0.0) core_period = $realtime - core_rise;
        core_rise = $realtime;
    end
    // Count only clean steps from 0 to 1, since the gate enables are unknown until the power-up restart
    reg aclk_before = 1'bx;
    always @(s_axi_aclk) begin
        if (aclk_before === 1'b0 && s_axi_aclk === 1'b1) begin
            aclk_rise = $realtime;
            aclk_rises = aclk_rises + 1;
        end
        aclk_before = s_axi_aclk;
    end

    integer errors = 0;
    reg     timed_out;

    task error;
        input [8*160-1:0] message;
        begin
            if (errors < ERROR_LIMIT) begin
                $display("error: %0s at %0t", message, $realtime);
            end
            errors = errors + 1;
        end
    endtask

    // Wait until a given time, which must lie ahead
    task wait_until;
        input real moment;
        begin
            if (moment < $realtime) error("a scheduled time has passed");
            else #(moment - $realtime);
        end
    endtask

    // Wait for the next s_axi_aclk edge, which may be a relock away
    task aclk_edge;
        input real limit;
        begin
            timed_out = 1'b0;
            fork : edge_wait
                begin
                    @(posedge s_axi_aclk);
                    disable edge_wait;
                end
                begin
                    #(limit);
                    timed_out = 1'b1;
                    disable edge_wait;
                end
            join
        end
    endtask

    task aclk_edges;
        input integer count;
        integer edge_index;
        begin
            timed_out = 1'b0;
            for (edge_index = 0; edge_index < count && !timed_out; edge_index = edge_index + 1) begin
                aclk_edge(EDGE_TIMEOUT_NS);
            end
            if (timed_out) error("no s_axi_aclk edge");
        end
    endtask

    // AXI4-Lite master, driving a little after each s_axi_aclk edge and sampling at the edge
    task axi_write;
        input [7:0]  address;
        input [31:0] data;
        reg          accepted;
        reg          answered;
        begin
            aclk_edge(EDGE_TIMEOUT_NS);
            #(DRIVE_NS);
            s_axi_awaddr = address;
            s_axi_wdata = data;
            s_axi_wstrb = 4'hF;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            accepted = 1'b0;
            timed_out = 1'b0;
            while (!accepted && !timed_out) begin
                aclk_edge(EDGE_TIMEOUT_NS);
                accepted = !timed_out && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
            end
            #(DRIVE_NS);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            answered = 1'b0;
            while (accepted && !answered && !timed_out) begin
                aclk_edge(EDGE_TIMEOUT_NS);
                answered = !timed_out && s_axi_bvalid === 1'b1;
            end
            if (!answered) begin
                $display("error: write of %h to %h not answered at %0t", data, address, $realtime);
                errors = errors + 1;
            end
        end
    endtask

    task axi_read;
        input  [7:0]  address;
        output [31:0] value;
        reg           accepted;
        reg           answered;
        begin
            value = 32'hxxxxxxxx;
            aclk_edge(EDGE_TIMEOUT_NS);
            #(DRIVE_NS);
            s_axi_araddr = address;
            s_axi_arvalid = 1'b1;
            accepted = 1'b0;
            timed_out = 1'b0;
            while (!accepted && !timed_out) begin
                aclk_edge(EDGE_TIMEOUT_NS);
                accepted = !timed_out && s_axi_arready === 1'b1;
            end
            #(DRIVE_NS);
            s_axi_arvalid = 1'b0;
            answered = 1'b0;
            while (accepted && !answered && !timed_out) begin
                aclk_edge(EDGE_TIMEOUT_NS);
                answered = !timed_out && s_axi_rvalid === 1'b1;
                if (answered) value = s_axi_rdata;
            end
            if (!answered) begin
                $display("error: read of %h not answered at %0t", address, $realtime);
                errors = errors + 1;
            end
        end
    endtask

    // Expected sets
    function [10*T-1:0] thresholds_of;
        input integer first;
        integer k;
        begin
            for (k = 0; k < T; k = k + 1) begin
                thresholds_of[10*k+:10] = first + 100 * k;
            end
        end
    endfunction

    wire [10*T-1:0] old_thresholds = thresholds_of(100);
    wire [10*T-1:0] new_thresholds = thresholds_of(300);

    // Name a set: 1 old, 2 committed, 3 the pending set's reset values, 0 a mixture
    function integer set_class;
        input [3:0]     window;
        input [10*T-1:0] thresholds;
        input [63:0]    mask;
        begin
            if (window === OLD_WINDOW && thresholds === old_thresholds && mask === OLD_MASK) set_class = 1;
            else if (window === NEW_WINDOW && thresholds === new_thresholds && mask === NEW_MASK) set_class = 2;
            else if (window === RESET_WINDOW && thresholds === RESET_THRESHOLDS[10*T-1:0] && mask === RESET_MASK)
                set_class = 3;
            else set_class = 0;
        end
    endfunction

    function [8*6-1:0] class_name;
        input integer value;
        begin
            case (value)
                1: class_name = "old";
                2: class_name = "new";
                3: class_name = "reset";
                default: class_name = "mixed";
            endcase
        end
    endfunction

    // Write a whole set and commit it
    task write_set;
        input [3:0]     window;
        input [10*T-1:0] thresholds;
        input [63:0]    mask;
        integer k;
        begin
            axi_write(WINDOW, {28'd0, window});
            for (k = 0; k < T; k = k + 1) begin
                axi_write(THRESHOLD0 + 4 * k, {22'd0, thresholds[10*k+:10]});
            end
            axi_write(MASK0, mask[31:0]);
            axi_write(MASK1, mask[63:32]);
            axi_write(COMMIT, 32'd1);
        end
    endtask

    // Read the set in use through the register file
    reg [3:0]     read_window;
    reg [10*T-1:0] read_thresholds;
    reg [63:0]    read_mask;
    reg [31:0]    read_commit;

    task read_set;
        reg [31:0] value;
        integer k;
        begin
            axi_read(ACTIVE_WINDOW, value);
            read_window = value[3:0];
            for (k = 0; k < T; k = k + 1) begin
                axi_read(ACTIVE_THRESHOLD0 + 4 * k, value);
                read_thresholds[10*k+:10] = value[9:0];
            end
            axi_read(ACTIVE_MASK0, value);
            read_mask[31:0] = value;
            axi_read(ACTIVE_MASK1, value);
            read_mask[63:32] = value;
            axi_read(COMMIT, read_commit);
        end
    endtask

    // Pulse ro_frame for one core_clk cycle, away from the edges
    task strobe;
        begin
            @(posedge core_clk);
            #(DRIVE_NS);
            ro_frame = 1'b1;
            @(posedge core_clk);
            #(DRIVE_NS);
            ro_frame = 1'b0;
        end
    endtask

    // Power up as Integration gives
    reg [31:0] value;
    integer    attempt;
    task power_up;
        begin
            $display("rst_n and s_axi_aresetn low from power-up");
            while (aclk_rises == 0 && $realtime < START_TIMEOUT_NS) begin
                @(posedge ref_clk);
            end
            if (aclk_rises == 0) begin
                error("the clocks did not start");
                $display("axi reset job result: 0 points, %0d errors", errors);
                $finish;
            end
            $display("clocks started at %0t with PLL bits %h", aclk_rise, pll_bits);
            @(posedge ref_clk);
            #3.125;
            rst_n = 1'b1;
            $display("rst_n released at %0t", $realtime);
            aclk_edges(4);
            #(DRIVE_NS);
            s_axi_aresetn = 1'b1;
            $display("s_axi_aresetn released at %0t", $realtime);
            aclk_edges(4);
            value = 32'h4;
            for (attempt = 0; attempt < 100 && value[2] !== 1'b0; attempt = attempt + 1) begin
                axi_read(STATUS, value);
            end
            if (value[2] !== 1'b0) error("STATUS.CLEARING did not clear");
            axi_write(STATUS, 32'h8);
            axi_read(STATUS, value);
            if (value[3] !== 1'b0) error("STATUS.CORE_RESET did not clear");
            $display("core cleared and STATUS.CORE_RESET cleared at %0t", $realtime);
        end
    endtask

    // Case a: reset at the strobe's edge E, which is also an s_axi_aclk edge
    realtime edge_time;
    integer  after_class;
    integer  tile_class;
    integer  port_class;
    reg [3:0]     after_window;
    reg [10*T-1:0] after_thresholds;
    reg [63:0]    after_mask;
    reg [3:0]     later_window;
    reg [10*T-1:0] later_thresholds;
    reg [63:0]    later_mask;

    task settings_point;
        input integer offset_ps;
        integer start_errors;
        integer outcome;
        begin
            start_errors = errors;

            // Put the old set in use
            write_set(OLD_WINDOW, old_thresholds, OLD_MASK);
            strobe;
            read_set;
            if (set_class(read_window, read_thresholds, read_mask) != 1 || read_commit !== 32'd0) begin
                error("the old set did not go into use");
            end

            // Commit the new set
            write_set(NEW_WINDOW, new_thresholds, NEW_MASK);
            axi_read(COMMIT, value);
            if (value !== 32'd1) error("COMMIT[0] does not read 1 after the commit");

            // Strobe in the cycle that ends at E, assert the reset near E, then sample the set in use just after E
            // and at the tiles three cycles later
            @(posedge s_axi_aclk);
            edge_time = $realtime + 2.0 * core_period;
            fork
                begin
                    wait_until(edge_time - core_period + DRIVE_NS);
                    ro_frame = 1'b1;
                    wait_until(edge_time + DRIVE_NS);
                    ro_frame = 1'b0;
                end
                begin
                    wait_until(edge_time + offset_ps / 1000.0);
                    s_axi_aresetn = 1'b0;
                end
                begin
                    wait_until(edge_time + 1.0);
                    if (core_rise - edge_time > 0.0005 || edge_time - core_rise > 0.0005 ||
                        aclk_rise - edge_time > 0.0005 || edge_time - aclk_rise > 0.0005) begin
                        error("E is not a core_clk and s_axi_aclk edge");
                    end
                    after_window = tile_window;
                    after_thresholds = active_threshold;
                    after_mask = tile_mask;
                    wait_until(edge_time + 3.0 * core_period + 1.0);
                    later_window = tile_window;
                    later_thresholds = tile_threshold;
                    later_mask = tile_mask;
                    if (tile_windows_differ !== 4'd0) error("the tiles see different windows");
                end
            join

            // Release the reset and read the set at the ports
            wait_until(edge_time + RESET_LOW_NS);
            s_axi_aresetn = 1'b1;
            aclk_edges(4);
            read_set;

            after_class = set_class(after_window, after_thresholds, after_mask);
            tile_class = set_class(later_window, later_thresholds, later_mask);
            port_class = set_class(read_window, read_thresholds, read_mask);
            outcome = (after_class == tile_class && tile_class == port_class && (port_class == 1 || port_class == 2) &&
                       read_commit === 32'd0) ? port_class : 0;
            $write("point a %0d %0s E %0.3f | after E: window %0d thresholds %h mask %h (%0s)", offset_ps,
                   class_name(outcome), edge_time, after_window, after_thresholds, after_mask, class_name(after_class));
            $write(" | tiles at E+3: window %0d thresholds %h mask %h (%0s)", later_window, later_thresholds,
                   later_mask, class_name(tile_class));
            $display(" | ports: window %0d thresholds %h mask %h COMMIT %0d (%0s) | %0d errors", read_window,
                     read_thresholds, read_mask, read_commit, class_name(port_class), errors - start_errors);
        end
    endtask

    // Case b: reset at W, the edge that accepts a write of 0x44 to PLL_CFG
    reg [7:0]  cfg_after;
    reg        request_after;
    reg        stopped;
    reg        restarted;
    realtime   watch_start;
    realtime   stop_seen;
    reg [31:0] cfg_read;
    reg [7:0]  bits_after;
    reg        lock_after;

    task pll_point;
        input integer offset_ps;
        integer start_errors;
        reg [8*6-1:0] outcome;
        begin
            start_errors = errors;

            // Start from 0x34 with no relock open
            axi_read(PLL_CFG, value);
            if (value !== {24'd0, PLL_OLD} || pll_bits !== PLL_OLD || pll_lock !== 1'b1) begin
                error("PLL_CFG does not start at 0x34");
            end

            // Offer the write; the register file takes it at the second s_axi_aclk edge
            aclk_edge(EDGE_TIMEOUT_NS);
            #(DRIVE_NS);
            s_axi_awaddr = PLL_CFG;
            s_axi_wdata = {24'd0, PLL_NEW};
            s_axi_wstrb = 4'h1;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            aclk_edge(EDGE_TIMEOUT_NS);
            edge_time = $realtime + 2.0 * core_period;
            #(DRIVE_NS);
            if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) error("the write is not offered before W");

            // Assert the reset near W, then drop the write as a master in reset does
            fork
                begin
                    wait_until(edge_time + offset_ps / 1000.0);
                    s_axi_aresetn = 1'b0;
                end
                begin
                    wait_until(edge_time + DRIVE_NS);
                    s_axi_awvalid = 1'b0;
                    s_axi_wvalid = 1'b0;
                    cfg_after = register_pll_cfg;
                    request_after = register_pll_request;
                end
            join
            if (aclk_rise - edge_time > 0.0005 || edge_time - aclk_rise > 0.0005) error("W is not an s_axi_aclk edge");

            // Release the reset and look for a relock
            wait_until(edge_time + RESET_LOW_NS);
            s_axi_aresetn = 1'b1;
            stopped = 1'b0;
            restarted = 1'b0;
            watch_start = $realtime;
            while (!stopped && $realtime - watch_start < 2000.0) begin
                #10.0;
                if ($realtime - aclk_rise > STOPPED_NS) begin
                    stopped = 1'b1;
                    stop_seen = $realtime;
                end
            end
            if (stopped) begin
                while (!restarted && $realtime - stop_seen < RESTART_TIMEOUT_NS) begin
                    #100.0;
                    restarted = aclk_rise > stop_seen;
                end
            end

            // Read PLL_CFG once the clocks run
            if (!stopped || restarted) begin
                aclk_edges(16);
                axi_read(PLL_CFG, cfg_read);
            end else begin
                cfg_read = 32'hxxxxxxxx;
            end
            bits_after = pll_bits;
            lock_after = pll_lock;
            if (cfg_after === PLL_NEW && request_after === 1'b1 && stopped && restarted &&
                cfg_read === {24'd0, PLL_NEW} && bits_after === PLL_NEW && lock_after === 1'b1) begin
                outcome = "taken";
            end else if (cfg_after === PLL_OLD && request_after === 1'b0 && !stopped &&
                         cfg_read === {24'd0, PLL_OLD} && bits_after === PLL_OLD && lock_after === 1'b1) begin
                outcome = "kept";
            end else begin
                outcome = "mixed";
            end
            $write("point b %0d %0s W %0.3f | after W: pll_cfg %h pll_request %b", offset_ps, outcome, edge_time,
                   cfg_after, request_after);
            $display(" | relock: stop %0s, restart %0s | ports: PLL_CFG %h, PLL bits %h, lock %b | %0d errors",
                     stopped ? "yes" : "no", restarted ? "yes" : "no", cfg_read[7:0], bits_after, lock_after,
                     errors - start_errors);

            // Return to 0x34 through rst_n, which relocks if another value is in use
            @(posedge ref_clk);
            #3.125;
            rst_n = 1'b0;
            #(RESET_LOW_NS);
            rst_n = 1'b1;
            watch_start = $realtime;
            #1000.0;
            while (!(pll_bits === PLL_OLD && pll_lock === 1'b1 && core_rst_n === 1'b1 &&
                     $realtime - aclk_rise < 100.0) && $realtime - watch_start < RECOVER_TIMEOUT_NS) begin
                #100.0;
            end
            if (!(pll_bits === PLL_OLD && pll_lock === 1'b1 && core_rst_n === 1'b1)) begin
                error("the strip did not return to 0x34 after rst_n");
            end
            aclk_edges(8);
        end
    endtask

    // Run the points given on the command line
    reg [8*8-1:0] case_name;
    integer first_ps;
    integer step_ps;
    integer points;
    integer point;
    initial begin
        $timeformat(-9, 3, " ns", 0);
        if (!$value$plusargs("case=%s", case_name) || !$value$plusargs("first_ps=%d", first_ps) ||
            !$value$plusargs("step_ps=%d", step_ps) || !$value$plusargs("points=%d", points)) begin
            $display("error: give +case=a|b +first_ps=<ps> +step_ps=<ps> +points=<n>");
            $display("axi reset job result: 0 points, 1 errors");
            $finish;
        end
        power_up;
        for (point = 0; point < points; point = point + 1) begin
            if (case_name == "a") begin
                settings_point(first_ps + point * step_ps);
            end else begin
                pll_point(first_ps + point * step_ps);
            end
        end
        $display("axi reset job result: %0d points, %0d errors", points, errors);
        $finish;
    end

endmodule
