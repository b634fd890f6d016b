// Four-state reset testbench

`timescale 1ns/1ps

module reset_sim_tb;

    parameter integer RESET_NS = 1000;
    parameter integer LOCK_TIMEOUT_NS = 5000;
    parameter integer CHECK_CYCLES = 1000;
    parameter integer ERROR_LIMIT = 20;
    parameter real    REF_PERIOD_NS = 50.0;

    // Power-up restart with rst_n held low, counted from the first ref_clk edge
    parameter integer START_LIMIT_PERIODS = 140;
    parameter integer KEEP_PERIODS = 20;
    parameter integer CLEAN_EDGES = 8;
    parameter real    FE_PERIOD_NS = 12.5;
    parameter real    ACLK_PERIOD_NS = 25.0;
    parameter real    HIGH_NS = 6.25;
    parameter real    EDGE_TOLERANCE_NS = 0.01;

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

    // Checked signals
    localparam integer SIGNALS = 45;
    wire [SIGNALS-1:0] known_required;
    wire [7:0] pll_cfg = dut.u_clock_gen.u_pll.cfg;
    wire       pll_lock = dut.u_clock_gen.u_pll.lock;
    reg  [8*32-1:0] signal_name [0:SIGNALS-1];

    assign known_required[0] = ^ro_valid;
    assign known_required[1] = ^s_axi_awready;
    assign known_required[2] = ^s_axi_wready;
    assign known_required[3] = ^s_axi_bvalid;
    assign known_required[4] = ^s_axi_arready;
    assign known_required[5] = ^s_axi_rvalid;
    assign known_required[6] = ^s_axi_aclk;
    assign known_required[7] = ^fe_clk[0];
    assign known_required[8] = ^fe_clk[1];
    assign known_required[9] = ^fe_clk[2];
    assign known_required[10] = ^fe_clk[3];
    assign known_required[11] = ^scan_out[0];
    assign known_required[12] = ^scan_out[1];
    assign known_required[13] = ^scan_out[2];
    assign known_required[14] = ^scan_out[3];
    assign known_required[15] = ^scan_out[4];
    assign known_required[16] = ^scan_out[5];
    assign known_required[17] = ^scan_out[6];
    assign known_required[18] = ^scan_out[7];
    assign known_required[19] = ^pll_cfg;
    assign known_required[20] = ^pll_lock;
    assign known_required[21] = ^dut.u_bank0.u_low.u_macro.csb0;
    assign known_required[22] = ^dut.u_bank0.u_low.u_macro.web0;
    assign known_required[23] = ^dut.u_bank0.u_low.u_macro.csb1;
    assign known_required[24] = ^dut.u_bank0.u_high.u_macro.csb0;
    assign known_required[25] = ^dut.u_bank0.u_high.u_macro.web0;
    assign known_required[26] = ^dut.u_bank0.u_high.u_macro.csb1;
    assign known_required[27] = ^dut.u_bank1.u_low.u_macro.csb0;
    assign known_required[28] = ^dut.u_bank1.u_low.u_macro.web0;
    assign known_required[29] = ^dut.u_bank1.u_low.u_macro.csb1;
    assign known_required[30] = ^dut.u_bank1.u_high.u_macro.csb0;
    assign known_required[31] = ^dut.u_bank1.u_high.u_macro.web0;
    assign known_required[32] = ^dut.u_bank1.u_high.u_macro.csb1;
    assign known_required[33] = ^dut.u_bank2.u_low.u_macro.csb0;
    assign known_required[34] = ^dut.u_bank2.u_low.u_macro.web0;
    assign known_required[35] = ^dut.u_bank2.u_low.u_macro.csb1;
    assign known_required[36] = ^dut.u_bank2.u_high.u_macro.csb0;
    assign known_required[37] = ^dut.u_bank2.u_high.u_macro.web0;
    assign known_required[38] = ^dut.u_bank2.u_high.u_macro.csb1;
    assign known_required[39] = ^dut.u_bank3.u_low.u_macro.csb0;
    assign known_required[40] = ^dut.u_bank3.u_low.u_macro.web0;
    assign known_required[41] = ^dut.u_bank3.u_low.u_macro.csb1;
    assign known_required[42] = ^dut.u_bank3.u_high.u_macro.csb0;
    assign known_required[43] = ^dut.u_bank3.u_high.u_macro.web0;
    assign known_required[44] = ^dut.u_bank3.u_high.u_macro.csb1;

    initial begin
        signal_name[0] = "ro_valid";
        signal_name[1] = "s_axi_awready";
        signal_name[2] = "s_axi_wready";
        signal_name[3] = "s_axi_bvalid";
        signal_name[4] = "s_axi_arready";
        signal_name[5] = "s_axi_rvalid";
        signal_name[6] = "s_axi_aclk";
        signal_name[7] = "fe_clk[0]";
        signal_name[8] = "fe_clk[1]";
        signal_name[9] = "fe_clk[2]";
        signal_name[10] = "fe_clk[3]";
        signal_name[11] = "scan_out[0]";
        signal_name[12] = "scan_out[1]";
        signal_name[13] = "scan_out[2]";
        signal_name[14] = "scan_out[3]";
        signal_name[15] = "scan_out[4]";
        signal_name[16] = "scan_out[5]";
        signal_name[17] = "scan_out[6]";
        signal_name[18] = "scan_out[7]";
        signal_name[19] = "PLL cfg";
        signal_name[20] = "PLL lock";
        signal_name[21] = "u_bank0.u_low csb0";
        signal_name[22] = "u_bank0.u_low web0";
        signal_name[23] = "u_bank0.u_low csb1";
        signal_name[24] = "u_bank0.u_high csb0";
        signal_name[25] = "u_bank0.u_high web0";
        signal_name[26] = "u_bank0.u_high csb1";
        signal_name[27] = "u_bank1.u_low csb0";
        signal_name[28] = "u_bank1.u_low web0";
        signal_name[29] = "u_bank1.u_low csb1";
        signal_name[30] = "u_bank1.u_high csb0";
        signal_name[31] = "u_bank1.u_high web0";
        signal_name[32] = "u_bank1.u_high csb1";
        signal_name[33] = "u_bank2.u_low csb0";
        signal_name[34] = "u_bank2.u_low web0";
        signal_name[35] = "u_bank2.u_low csb1";
        signal_name[36] = "u_bank2.u_high csb0";
        signal_name[37] = "u_bank2.u_high web0";
        signal_name[38] = "u_bank2.u_high csb1";
        signal_name[39] = "u_bank3.u_low csb0";
        signal_name[40] = "u_bank3.u_low web0";
        signal_name[41] = "u_bank3.u_low csb1";
        signal_name[42] = "u_bank3.u_high csb0";
        signal_name[43] = "u_bank3.u_high web0";
        signal_name[44] = "u_bank3.u_high csb1";
    end

    // 20 MHz reference
    always #(REF_PERIOD_NS / 2.0) ref_clk = ~ref_clk;

    // Count core_clk cycles and the clear's writes to the first and last SRAM
    integer core_cycles = 0;
    integer first_writes = 0;
    integer last_writes = 0;
    always @(posedge dut.core_clk) begin
        core_cycles = core_cycles + 1;
        if (dut.u_bank0.u_low.u_macro.csb0 === 1'b0) first_writes = first_writes + 1;
        if (dut.u_bank3.u_high.u_macro.csb0 === 1'b0) last_writes = last_writes + 1;
    end

    integer errors = 0;
    integer samples = 0;
    integer first_bad [0:SIGNALS-1];
    integer bad_samples [0:SIGNALS-1];
    integer index;
    integer start_cycle;
    realtime start_time;

    // Check one sample
    task check_sample;
        begin
            samples = samples + 1;
            for (index = 0; index < SIGNALS; index = index + 1) begin
                if (known_required[index] !== 1'b0 && known_required[index] !== 1'b1) begin
                    bad_samples[index] = bad_samples[index] + 1;
                    if (first_bad[index] < 0) begin
                        first_bad[index] = core_cycles - start_cycle;
                    end
                    if (errors < ERROR_LIMIT) begin
                        $display("error: %0s is %b at %0t, cycle %0d after reset", signal_name[index],
                                 known_required[index], $realtime, core_cycles - start_cycle);
                    end
                    errors = errors + 1;
                end
            end
            if (pll_lock !== 1'b1) begin
                if (errors < ERROR_LIMIT) begin
                    $display("error: the PLL lost lock at %0t, cycle %0d after reset", $realtime,
                             core_cycles - start_cycle);
                end
                errors = errors + 1;
            end
        end
    endtask

    // Hold both resets until the PLL has locked, then release them and check in the middle of every core_clk phase
    // The PLL model starts each burst of four cycles at a rising ref_clk edge and has 6.25 ns phases,
    // so samples 3.125 ns after a ref_clk edge and every 6.25 ns later never meet a clock edge.
    task check_known;
        begin
            for (index = 0; index < SIGNALS; index = index + 1) begin
                first_bad[index] = -1;
                bad_samples[index] = 0;
            end
            $display("core and AXI resets asserted");
            #(RESET_NS);
            fork : wait_lock
                begin
                    wait (pll_lock === 1'b1);
                    disable wait_lock;
                end
                begin
                    #(LOCK_TIMEOUT_NS);
                    disable wait_lock;
                end
            join
            if (pll_lock !== 1'b1) begin
                $display("error: the PLL did not lock within %0d ns", LOCK_TIMEOUT_NS);
                $display("reset sim result: failed, no lock");
                $finish;
            end
            $display("PLL locked with cfg %h", pll_cfg);
            @(posedge ref_clk);
            #3.125;
            rst_n = 1'b1;
            s_axi_aresetn = 1'b1;
            $display("resets released at %0t", $realtime);
            start_cycle = core_cycles;
            start_time = $realtime;
            while (core_cycles - start_cycle < CHECK_CYCLES && $realtime - start_time < 20.0 * CHECK_CYCLES) begin
                check_sample;
                if (samples % 200 == 0) begin
                    $display("cycle %0d after reset: %0d samples, %0d errors", core_cycles - start_cycle, samples,
                             errors);
                end
                #6.25;
            end
            if (core_cycles - start_cycle < CHECK_CYCLES) begin
                $display("error: core_clk gave %0d cycles in %0.0f ns", core_cycles - start_cycle,
                         $realtime - start_time);
                errors = errors + 1;
            end
            $display("SRAM write cycles: %0d in u_bank0.u_low, %0d in u_bank3.u_high", first_writes, last_writes);
            for (index = 0; index < SIGNALS; index = index + 1) begin
                if (bad_samples[index] > 0) begin
                    $display("%0s: X or Z in %0d samples, first in cycle %0d", signal_name[index], bad_samples[index],
                             first_bad[index]);
                end
            end
            $display("reset sim result: %0d cycles, %0d samples of %0d signals, %0d errors",
                     core_cycles - start_cycle, samples, SIGNALS, errors);
        end
    endtask

    // Sequencer and PLL as seen in a power-up case
    wire [7:0] applied = dut.u_clock_gen.u_sequencer.applied;
    wire [2:0] sequencer_state = dut.u_clock_gen.u_sequencer.state;
    wire       sequencer_run = dut.u_clock_gen.u_sequencer.run;
    integer    start_state;
    reg  [7:0] start_applied;
    reg        power_up = 1'b0;
    realtime   first_edge;

    always @(sequencer_state) begin
        if (power_up) $display("sequencer state %0d at %0t", sequencer_state, $realtime);
    end

    always @(applied) begin
        if (power_up) $display("applied %h at %0t", applied, $realtime);
    end

    always @(pll_lock) begin
        if (power_up) $display("PLL lock %b at %0t", pll_lock, $realtime);
    end

    function near;
        input real value;
        input real nominal;
        begin
            near = (value - nominal < EDGE_TOLERANCE_NS) && (nominal - value < EDGE_TOLERANCE_NS);
        end
    endfunction

    // Follow the clean rises of fe_clk[3:0] and s_axi_aclk
    // A run starts at a rise from a known 0 and lasts while every period and high phase is that of the pin's clock.
    // Only the latest run of each pin counts, because edges before the power-up restart are not guaranteed.
    localparam integer PINS = 5;
    wire [PINS-1:0] pins = {s_axi_aclk, fe_clk};
    reg  [PINS-1:0] pins_before = {PINS{1'bx}};
    reg  [8*16-1:0] pin_name [0:PINS-1];
    realtime  pin_period [0:PINS-1];
    realtime  pin_rise [0:PINS-1];
    realtime  run_start [0:PINS-1];
    integer   run_edges [0:PINS-1];
    reg       high_clean [0:PINS-1];
    reg [7:0] run_applied [0:PINS-1];
    integer   pin;
    integer   pin_index;

    initial begin
        for (pin_index = 0; pin_index < PINS; pin_index = pin_index + 1) begin
            pin_period[pin_index] = (pin_index < 4) ? FE_PERIOD_NS : ACLK_PERIOD_NS;
            pin_rise[pin_index] = -1.0;
            run_start[pin_index] = -1.0;
            run_edges[pin_index] = 0;
            high_clean[pin_index] = 1'b0;
            run_applied[pin_index] = 8'hxx;
        end
        pin_name[0] = "fe_clk[0]";
        pin_name[1] = "fe_clk[1]";
        pin_name[2] = "fe_clk[2]";
        pin_name[3] = "fe_clk[3]";
        pin_name[4] = "s_axi_aclk";
    end

    always @(pins) begin
        for (pin = 0; pin < PINS; pin = pin + 1) begin
            if (pins_before[pin] === 1'b0 && pins[pin] === 1'b1) begin
                if (run_edges[pin] > 0 && high_clean[pin] && near($realtime - pin_rise[pin], pin_period[pin])) begin
                    run_edges[pin] = run_edges[pin] + 1;
                end else begin
                    run_edges[pin] = 1;
                    run_start[pin] = $realtime;
                    run_applied[pin] = applied;
                end
                pin_rise[pin] = $realtime;
                high_clean[pin] = 1'b0;
            end else if (pins_before[pin] === 1'b1 && pins[pin] === 1'b0) begin
                high_clean[pin] = near($realtime - pin_rise[pin], HIGH_NS);
            end else if (pins[pin] !== pins_before[pin]) begin
                run_edges[pin] = 0;
            end
        end
        pins_before = pins;
    end

    realtime limit_time;
    realtime end_time;
    realtime latest_start;
    real     start_periods;
    reg      all_running;
    reg      reported;
    reg [7:0] applied_at_start;

    // Find whether every pin is in a run of clean edges now, and the latest start of those runs
    task take_runs;
        begin
            all_running = 1'b1;
            latest_start = -1.0;
            applied_at_start = 8'hxx;
            for (pin_index = 0; pin_index < PINS; pin_index = pin_index + 1) begin
                if (run_edges[pin_index] < CLEAN_EDGES
                    || $realtime - pin_rise[pin_index] > pin_period[pin_index] + EDGE_TOLERANCE_NS) begin
                    all_running = 1'b0;
                end else if (run_start[pin_index] > latest_start) begin
                    latest_start = run_start[pin_index];
                    applied_at_start = run_applied[pin_index];
                end
            end
        end
    endtask

    // Power up the sequencer in one state with run low and the gates closed, and hold both resets low throughout
    task check_power_up;
        begin
            power_up = 1'b1;
            if (!$value$plusargs("start_applied=%h", start_applied)) start_applied = 8'h34;

            // Set the start state before the first clock edge
            // The sequencer's other flops and synchronizers stay unknown, which stands for any power-up value.
            dut.u_clock_gen.u_sequencer.state = start_state[2:0];
            dut.u_clock_gen.u_sequencer.run = 1'b0;
            dut.u_clock_gen.u_sequencer.applied = start_applied;
            dut.u_clock_gen.u_sequencer.u_open_sync.sync_stage = 2'b00;
            dut.u_clock_gen.u_run_sync.sync_stage = 2'b00;
            dut.u_clock_gen.forward_enable = 1'b0;
            dut.u_clock_gen.axi_enable = 1'b0;
            $display("power-up in state %0d with run 0 and applied %h, rst_n and s_axi_aresetn low", start_state,
                     start_applied);

            // Wait for the clocks, then let them run on past the limit
            @(posedge ref_clk);
            first_edge = $realtime;
            limit_time = first_edge + START_LIMIT_PERIODS * REF_PERIOD_NS;
            end_time = limit_time + KEEP_PERIODS * REF_PERIOD_NS;
            $display("limit %0d ref_clk periods from the first ref_clk edge at %0t, run to %0t", START_LIMIT_PERIODS,
                     first_edge, end_time);
            reported = 1'b0;
            while ($realtime < end_time) begin
                @(posedge ref_clk);
                #3.125;
                take_runs;
                if (all_running && !reported) begin
                    $display("clocks running from %0t, applied %h then", latest_start, applied_at_start);
                    reported = 1'b1;
                end
            end

            // Check the runs at the end
            take_runs;
            for (pin_index = 0; pin_index < PINS; pin_index = pin_index + 1) begin
                if (pin_rise[pin_index] < 0.0) begin
                    $display("error: %0s never rose from a known 0", pin_name[pin_index]);
                    errors = errors + 1;
                end else if (run_edges[pin_index] < CLEAN_EDGES
                    || $realtime - pin_rise[pin_index] > pin_period[pin_index] + EDGE_TOLERANCE_NS) begin
                    $display("error: %0s not running at %0t, %0d clean rises in its last run, last rise at %0t",
                             pin_name[pin_index], $realtime, run_edges[pin_index], pin_rise[pin_index]);
                    errors = errors + 1;
                end else if (run_applied[pin_index] !== 8'h34) begin
                    $display("error: %0s started at %0t with applied %h", pin_name[pin_index], run_start[pin_index],
                             run_applied[pin_index]);
                    errors = errors + 1;
                end
            end
            start_periods = (latest_start - first_edge) / REF_PERIOD_NS;
            if (!all_running) begin
                latest_start = -1.0;
                start_periods = -1.0;
            end else if (latest_start > limit_time) begin
                $display("error: the clocks started at %0t, after the limit at %0t", latest_start, limit_time);
                errors = errors + 1;
            end
            $display("power-up result: state %0d, applied %h, start %0.3f ns, %0.3f periods, applied %h at start, ",
                     start_state, start_applied, latest_start, start_periods,
                     applied_at_start, "limit %0d periods, end state %0d, run %b, applied %h, %0d errors",
                     START_LIMIT_PERIODS, sequencer_state, sequencer_run, applied, errors);
        end
    endtask

    // Run the known-value check, or a power-up case when +start_state is given
    initial begin
        $timeformat(-9, 3, " ns", 0);
        if ($value$plusargs("start_state=%d", start_state)) begin
            check_power_up;
        end else begin
            check_known;
        end
        $finish;
    end

endmodule
