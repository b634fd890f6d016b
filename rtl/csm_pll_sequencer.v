// PLL relock sequencer

module csm_pll_sequencer #(
    parameter integer HOLD_CYCLES = 64,
    parameter integer STABLE_CYCLES = 64
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       pll_lock,
    input  wire       request,
    input  wire [7:0] pll_cfg,
    input  wire       gates_open,
    output reg        run,
    output reg  [7:0] applied,
    output reg        acknowledge
);

    localparam [7:0] DEFAULT_SETTING = 8'h34;

    // Counts of up to 256 cycles fit the counter
    localparam integer HOLD_LAST_COUNT = HOLD_CYCLES - 1;
    localparam integer STABLE_LAST_COUNT = STABLE_CYCLES - 1;
    localparam [7:0] HOLD_LAST = HOLD_LAST_COUNT[7:0];
    localparam [7:0] STABLE_LAST = STABLE_LAST_COUNT[7:0];

    localparam [2:0] STOP = 3'd0;
    localparam [2:0] HOLD = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] RESTART = 3'd3;
    localparam [2:0] DONE = 3'd4;
    localparam [2:0] IDLE = 3'd5;
    localparam [2:0] TAKE = 3'd6;

    // Kept in its binary code: the flops have no reset in function, and synthesis recoded the state one-hot,
    // where the power-up code 000 (and any code with no bit or two bits set) is no state.
    // In binary every code is a state or goes to STOP through the default branch, and every state reaches STOP,
    // which applies the target, or runs the clocks with the value in use locked.
    (* fsm_encoding = "none" *)
    reg  [2:0] state;
    reg  [7:0] count;
    reg  [7:0] target;
    reg        serving;
    reg        lock_before;

    wire       sequencer_rst_n;
    wire       reset_clear_n;
    wire       lock_clear_n;
    wire       reset_idle;
    wire       lock_seen;
    wire       request_seen;
    wire       open_seen;
    wire       lock_lost;
    wire       target_held;

    // Reset only in test mode
    // In function a reset here would reopen the gates or change the PLL bits while the PLL runs.
    assign sequencer_rst_n = test_mode ? rst_n : 1'b1;

    // Catch low pulses of rst_n and lock of any length
    // Each clears a two-stage chain at once, which stays low for two edges after the pulse, and a second
    // synchronizer then hands a clean level to the state machine.
    csm_reset_sync u_reset_chain (
        .clk          (clk),
        .reset_in_n   (rst_n),
        .test_mode    (test_mode),
        .test_reset_n (rst_n),
        .reset_out_n  (reset_clear_n)
    );

    csm_sync #(.RESET_VALUE(1'b1)) u_reset_sync (
        .clk      (clk),
        .rst_n    (sequencer_rst_n),
        .data_in  (reset_clear_n),
        .data_out (reset_idle)
    );

    csm_reset_sync u_lock_chain (
        .clk          (clk),
        .reset_in_n   (pll_lock),
        .test_mode    (test_mode),
        .test_reset_n (rst_n),
        .reset_out_n  (lock_clear_n)
    );

    csm_sync #(.RESET_VALUE(1'b1)) u_lock_sync (
        .clk      (clk),
        .rst_n    (sequencer_rst_n),
        .data_in  (lock_clear_n),
        .data_out (lock_seen)
    );

    // Synchronize the write request and the gates' state
    csm_sync u_request_sync (
        .clk      (clk),
        .rst_n    (sequencer_rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    csm_sync #(.RESET_VALUE(1'b1)) u_open_sync (
        .clk      (clk),
        .rst_n    (sequencer_rst_n),
        .data_in  (gates_open),
        .data_out (open_seen)
    );

    // Written so that an unknown comparison takes the safe branch
    assign target_held = (target == applied);
    assign lock_lost = ~lock_seen & ~lock_before;

    // Target: 0x34 after rst_n, else PLL_CFG taken with the request
    always @(posedge clk or negedge sequencer_rst_n) begin
        if (!sequencer_rst_n) begin
            target <= DEFAULT_SETTING;
        end else if (reset_idle) begin
            if ((state == IDLE) && request_seen && lock_seen && target_held) begin
                target <= pll_cfg;
            end
        end else begin
            target <= DEFAULT_SETTING;
        end
    end

    // Track a write being served; rst_n cancels it
    always @(posedge clk or negedge sequencer_rst_n) begin
        if (!sequencer_rst_n) begin
            serving <= 1'b0;
        end else if (!reset_idle) begin
            serving <= 1'b0;
        end else if ((state == IDLE) && request_seen && lock_seen && target_held) begin
            serving <= 1'b1;
        end else if ((state == DONE) && !request_seen) begin
            serving <= 1'b0;
        end
    end

    always @(posedge clk or negedge sequencer_rst_n) begin
        if (!sequencer_rst_n) begin
            lock_before <= 1'b1;
        end else begin
            lock_before <= lock_seen;
        end
    end

    // Stop, apply, hold, wait for a fresh lock, restart
    always @(posedge clk or negedge sequencer_rst_n) begin
        if (!sequencer_rst_n) begin
            state <= IDLE;
            run <= 1'b1;
            applied <= DEFAULT_SETTING;
            count <= 8'd0;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                // Each state drives the run level of its row, whatever the code it came from, since the flops have
                // no reset in function and may power up in any state with any run level
                IDLE: begin
                    if (lock_seen && target_held) begin
                        run <= 1'b1;
                        if (request_seen && reset_idle) begin
                            state <= TAKE;
                        end
                    end else begin
                        state <= STOP;
                        run <= 1'b0;
                    end
                end
                TAKE: begin
                    if (lock_seen && target_held) begin
                        state <= DONE;
                        run <= 1'b1;
                        acknowledge <= serving & request_seen;
                    end else begin
                        state <= STOP;
                        run <= 1'b0;
                    end
                end
                STOP: begin
                    run <= 1'b0;
                    if (open_seen && !lock_lost) begin
                        state <= STOP;
                    end else begin
                        state <= HOLD;
                        applied <= target;
                        count <= 8'd0;
                    end
                end
                HOLD: begin
                    run <= 1'b0;
                    if (target_held) begin
                        if (count == HOLD_LAST) begin
                            state <= WAIT;
                            count <= 8'd0;
                        end else begin
                            count <= count + 8'd1;
                        end
                    end else begin
                        applied <= target;
                        count <= 8'd0;
                    end
                end
                WAIT: begin
                    run <= 1'b0;
                    if (target_held) begin
                        if (!lock_seen) begin
                            count <= 8'd0;
                        end else if (count == STABLE_LAST) begin
                            state <= RESTART;
                            run <= 1'b1;
                        end else begin
                            count <= count + 8'd1;
                        end
                    end else begin
                        state <= HOLD;
                        applied <= target;
                        count <= 8'd0;
                    end
                end
                // A lost lock here goes to STOP, which applies the target, so that a start state in RESTART with a
                // value in use that never locks also reaches the path that applies 0x34 after rst_n
                RESTART: begin
                    if (lock_lost) begin
                        state <= STOP;
                        run <= 1'b0;
                    end else begin
                        run <= 1'b1;
                        if (open_seen) begin
                            state <= DONE;
                            acknowledge <= serving & request_seen;
                        end
                    end
                end
                DONE: begin
                    run <= 1'b1;
                    if (serving && request_seen) begin
                        state <= DONE;
                    end else begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
                default: begin
                    state <= STOP;
                    run <= 1'b0;
                end
            endcase
        end
    end

endmodule
