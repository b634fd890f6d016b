// PLL behavioral model

`timescale 1ns/1ps

module csm_pll (
    input  wire       ref_clk,
    input  wire [7:0] cfg,
    output wire       clk_out,
    output wire       lock
);

    parameter integer LOCK_CYCLES = 16;

    integer  cfg_changes;
    integer  seen_changes;
    integer  stable_periods;
    integer  pulse;
    reg      locked;
    reg      have_edge;
    reg      running;
    realtime last_edge;
    realtime ref_period;
    realtime half_period;
    event    burst;

    // Accept only multiply by four with a nonzero loop bandwidth
    wire supported = (^cfg !== 1'bx) && (cfg[3:0] == 4'd4) && (cfg[7:4] != 4'd0);

    initial begin
        cfg_changes = 0;
        seen_changes = 0;
        stable_periods = 0;
        locked = 1'b0;
        have_edge = 1'b0;
        running = 1'b0;
        last_edge = 0.0;
        ref_period = 0.0;
    end

    // Count every change of the setting
    always @(cfg) begin
        cfg_changes = cfg_changes + 1;
    end

    // Measure the reference and count stable periods
    always @(posedge ref_clk) begin
        if (have_edge) begin
            ref_period = $realtime - last_edge;
        end
        last_edge = $realtime;
        have_edge = 1'b1;
        if (cfg_changes != seen_changes) begin
            seen_changes = cfg_changes;
            stable_periods = 0;
            locked = 1'b0;
        end else if (!supported) begin
            stable_periods = 0;
            locked = 1'b0;
        end else if (stable_periods < LOCK_CYCLES) begin
            stable_periods = stable_periods + 1;
        end
        if (stable_periods == LOCK_CYCLES && ref_period > 0.0) begin
            locked = 1'b1;
        end
        if (locked) begin
            -> burst;
        end
    end

    // Send four output cycles per reference cycle
    // The last low phase is left to the next burst, so the process is free again before the next reference edge.
    // The delays are measured, not constant, so Verilator can't see that they are never zero.
    /* verilator lint_off ZERODLY */
    always @(burst) begin
        half_period = ref_period / 8.0;
        for (pulse = 0; pulse < 4; pulse = pulse + 1) begin
            running = 1'b1;
            #(half_period);
            running = 1'b0;
            if (pulse < 3) begin
                #(half_period);
            end
        end
    end
    /* verilator lint_on ZERODLY */

    // Drop lock and stop the clock as soon as the setting changes
    assign lock = locked && (cfg_changes == seen_changes);
    assign clk_out = running && lock;

endmodule
