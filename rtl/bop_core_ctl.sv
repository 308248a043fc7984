// Core side of the crossings to the register shell.
module bop_core_ctl #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             rst,

    // REGISTER SHELL
    input  logic [LANES-1:0] cfg_lane_enable,
    input  logic             cfg_stable,
    input  logic             bist_start_toggle,
    output logic             stat_req,
    output logic [31:0]      stat_data,
    input  logic             stat_ack,

    // CORE
    output logic [LANES-1:0] lane_enable,
    output logic             bist_request,
    input  logic             bist_accept,
    input  logic             bist_refuse,
    input  logic             bist_running,
    input  logic             bist_done,
    input  logic [3:0]       bist_code,
    input  logic [11:0]      bist_fail_mask,
    input  logic             idle,
    input  logic             tables_loaded,
    input  logic             event_no_tables,
    input  logic             event_frame_cut
);

    logic        cfg_stable_sync;
    logic        toggle_sync;
    logic        stat_ack_sync;
    logic        toggle_seen;
    logic        pending_no_tables;
    logic        pending_refused;
    logic        pending_frame_cut;
    logic        pending_done;
    logic        events_pending;
    logic        state_changed;
    logic        fresh;
    logic        armed;
    logic        handshake_idle;
    logic        load;
    logic        sent;
    logic [31:0] snapshot;

    // SYNCHRONIZERS
    bop_sync #(.WIDTH(1)) u_cfg_stable_sync (
        .clk (clk),
        .d   (cfg_stable),
        .q   (cfg_stable_sync)
    );

    bop_sync #(.WIDTH(1)) u_toggle_sync (
        .clk (clk),
        .d   (bist_start_toggle),
        .q   (toggle_sync)
    );

    bop_sync #(.WIDTH(1)) u_stat_ack_sync (
        .clk (clk),
        .d   (stat_ack),
        .q   (stat_ack_sync)
    );

    // LANE ENABLE
    // The shell holds cfg_lane_enable still while cfg_stable is high, so the bus is
    // sampled without a synchronizer of its own.
    always_ff @(posedge clk) begin
        if (rst) begin
            lane_enable <= '1;
        end else if (cfg_stable_sync) begin
            lane_enable <= cfg_lane_enable;
        end
    end

    // BIST REQUEST
    // Reset follows the toggle, so a flip made before or during a core reset starts nothing.
    always_ff @(posedge clk) begin
        if (rst) begin
            toggle_seen  <= toggle_sync;
            bist_request <= 1'b0;
        end else if (toggle_sync != toggle_seen) begin
            toggle_seen  <= toggle_sync;
            bist_request <= 1'b1;
        end else if (bist_accept || bist_refuse) begin
            bist_request <= 1'b0;
        end
    end

    // STICKY EVENTS
    // An event is cleared once a snapshot carrying it has been acknowledged. A new event
    // in that cycle keeps it set.
    assign sent = stat_req && stat_ack_sync;

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_no_tables <= 1'b0;
            pending_refused   <= 1'b0;
            pending_frame_cut <= 1'b0;
            pending_done      <= 1'b0;
        end else begin
            pending_no_tables <= (pending_no_tables && !(sent && stat_data[3])) || event_no_tables;
            pending_refused   <= (pending_refused   && !(sent && stat_data[4])) || bist_refuse;
            pending_frame_cut <= (pending_frame_cut && !(sent && stat_data[5])) || event_frame_cut;
            pending_done      <= (pending_done      && !(sent && stat_data[6])) || bist_done;
        end
    end

    // SNAPSHOT
    assign snapshot = {8'd0,
                       bist_fail_mask,
                       bist_code,
                       1'b0,
                       pending_done,
                       pending_frame_cut,
                       pending_refused,
                       pending_no_tables,
                       bist_running,
                       tables_loaded,
                       idle};

    assign events_pending = pending_no_tables || pending_refused || pending_frame_cut || pending_done;
    assign state_changed  = ({bist_running, tables_loaded, idle} != stat_data[2:0]);
    assign handshake_idle = !stat_req && !stat_ack_sync && !armed;
    assign load           = !rst && handshake_idle && (fresh || events_pending || state_changed);

    // The data register has no reset and loads only while the handshake is idle, so a
    // core reset never changes it under a capture in the shell.
    always_ff @(posedge clk) begin
        if (load) begin
            stat_data <= snapshot;
        end
    end

    // The request rises one cycle after the load, once the data is stable.
    always_ff @(posedge clk) begin
        if (rst) begin
            fresh    <= 1'b1;
            armed    <= 1'b0;
            stat_req <= 1'b0;
        end else begin
            if (load) begin
                fresh <= 1'b0;
            end

            armed <= load;

            if (armed) begin
                stat_req <= 1'b1;
            end else if (stat_ack_sync) begin
                stat_req <= 1'b0;
            end
        end
    end

endmodule
