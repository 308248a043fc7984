// Core-clock part of the power-state handshake: clamp timing, core reset count and drain.
module bop_power_clk (
    input  logic clk,
    input  logic rst_n,
    input  logic reg_rst_n,
    input  logic scan_mode,

    // FROM THE REGISTER CLOCK PART
    input  logic run,          // power-up requested
    input  logic commit,       // release the clamps

    // CORE
    input  logic drained,      // clamped core output
    output logic iso,          // clamp request, before the scan override
    output logic core_rst,
    output logic drain_req,

    // TO THE REGISTER CLOCK PART
    output logic active,       // sequence has left the off state
    output logic core_up       // sequence done and core out of reset
);

    typedef enum logic [2:0] {
        OFF    = 3'd0,
        RESET  = 3'd1,
        SETTLE = 3'd2,
        READY  = 3'd3,
        ON     = 3'd4,
        DRAIN  = 3'd5
    } state_t;

    localparam int RESET_CYCLES  = 32;
    localparam int SETTLE_CYCLES = 8;

    logic       rst_n_sync;
    logic       reg_rst_n_sync;
    logic [1:0] request_sync;
    logic       run_sync;
    logic       commit_sync;
    logic       engine_reset;
    logic       core_reset_request;
    state_t     state;
    state_t     state_next;
    logic [4:0] count;
    logic [4:0] count_next;

    // RESET SYNCHRONIZERS
    bop_sync #(.WIDTH(1)) u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    bop_sync #(.WIDTH(1)) u_reg_rst_sync (
        .clk (clk),
        .d   (reg_rst_n),
        .q   (reg_rst_n_sync)
    );

    // Scan mode takes both resets from their inputs, so test patterns control them directly.
    assign engine_reset       = scan_mode ? !reg_rst_n : !reg_rst_n_sync;
    assign core_reset_request = scan_mode ? !rst_n : !rst_n_sync;

    // REQUEST SYNCHRONIZER
    bop_sync #(.WIDTH(2)) u_request_sync (
        .clk (clk),
        .d   ({commit, run}),
        .q   (request_sync)
    );

    assign run_sync    = request_sync[0];
    assign commit_sync = request_sync[1];

    // SEQUENCE
    always_comb begin
        state_next = state;
        count_next = count;
        case (state)
            OFF: begin
                count_next = '0;
                if (run_sync && !commit_sync) begin
                    state_next = RESET;
                end
            end
            RESET: begin
                if (!run_sync) begin
                    state_next = OFF;
                end else if (core_reset_request) begin
                    count_next = '0;
                end else if (count == 5'(RESET_CYCLES - 1)) begin
                    state_next = SETTLE;
                    count_next = '0;
                end else begin
                    count_next = count + 5'd1;
                end
            end
            SETTLE: begin
                if (!run_sync) begin
                    state_next = OFF;
                end else if (core_reset_request) begin
                    state_next = RESET;
                    count_next = '0;
                end else if (count == 5'(SETTLE_CYCLES - 1)) begin
                    state_next = READY;
                    count_next = '0;
                end else begin
                    count_next = count + 5'd1;
                end
            end
            READY: begin
                if (core_reset_request) begin
                    state_next = RESET;
                    count_next = '0;
                end else if (commit_sync) begin
                    state_next = ON;
                end else if (!run_sync) begin
                    state_next = OFF;
                end
            end
            ON: begin
                if (!commit_sync) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drained) begin
                    state_next = OFF;
                end
            end
            default: begin
                state_next = OFF;
            end
        endcase
    end

    // Every output is a flop loaded from the next state, so the clamps and the core reset
    // change together at one clk edge and never glitch.
    always_ff @(posedge clk) begin
        if (engine_reset) begin
            state     <= OFF;
            count     <= '0;
            iso       <= 1'b1;
            core_rst  <= 1'b1;
            drain_req <= 1'b0;
            active    <= 1'b0;
            core_up   <= 1'b0;
        end else begin
            state     <= state_next;
            count     <= count_next;
            iso       <= (state_next != ON) && (state_next != DRAIN);
            core_rst  <= (state_next == OFF) || (state_next == RESET) || core_reset_request;
            drain_req <= (state_next == DRAIN);
            active    <= (state_next != OFF);
            core_up   <= ((state_next == READY) || (state_next == ON) || (state_next == DRAIN))
                         && !core_reset_request;
        end
    end

endmodule
