// Miter of bop_core_ctl against its copy with a mutant in u_toggle_sync.
module toggle_sync_miter #(
    parameter int LANES        = 5,
    parameter int RESET_CYCLES = 1   // first cycles with rst assumed high, 0 for none
) (
    input  logic             clk,
    input  logic             rst,
    input  logic [LANES-1:0] cfg_lane_enable,
    input  logic             cfg_stable,
    input  logic             bist_start_toggle,
    input  logic             stat_ack,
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

    logic             gold_stat_req;
    logic [31:0]      gold_stat_data;
    logic [LANES-1:0] gold_lane_enable;
    logic             gold_bist_request;
    logic             mutant_stat_req;
    logic [31:0]      mutant_stat_data;
    logic [LANES-1:0] mutant_lane_enable;
    logic             mutant_bist_request;
    logic [5:0]       cycle = '0;

    // BOTH COPIES
    bop_core_ctl #(.LANES(LANES)) gold (
        .clk               (clk),
        .rst               (rst),
        .cfg_lane_enable   (cfg_lane_enable),
        .cfg_stable        (cfg_stable),
        .bist_start_toggle (bist_start_toggle),
        .stat_req          (gold_stat_req),
        .stat_data         (gold_stat_data),
        .stat_ack          (stat_ack),
        .lane_enable       (gold_lane_enable),
        .bist_request      (gold_bist_request),
        .bist_accept       (bist_accept),
        .bist_refuse       (bist_refuse),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_code         (bist_code),
        .bist_fail_mask    (bist_fail_mask),
        .idle              (idle),
        .tables_loaded     (tables_loaded),
        .event_no_tables   (event_no_tables),
        .event_frame_cut   (event_frame_cut)
    );

    bop_core_ctl_mutant #(.LANES(LANES)) mutant (
        .clk               (clk),
        .rst               (rst),
        .cfg_lane_enable   (cfg_lane_enable),
        .cfg_stable        (cfg_stable),
        .bist_start_toggle (bist_start_toggle),
        .stat_req          (mutant_stat_req),
        .stat_data         (mutant_stat_data),
        .stat_ack          (stat_ack),
        .lane_enable       (mutant_lane_enable),
        .bist_request      (mutant_bist_request),
        .bist_accept       (bist_accept),
        .bist_refuse       (bist_refuse),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_code         (bist_code),
        .bist_fail_mask    (bist_fail_mask),
        .idle              (idle),
        .tables_loaded     (tables_loaded),
        .event_no_tables   (event_no_tables),
        .event_frame_cut   (event_frame_cut)
    );

    // CYCLE COUNT
    always_ff @(posedge clk) begin
        if (cycle != '1) begin
            cycle <= cycle + 6'd1;
        end
    end

    // ASSUMPTIONS
    // Every register is free at the start, but the two copies start from the same state,
    // because the mutant changes logic and not the state at power-up.
    always_comb begin
        if (cycle == 0) begin
            assume (mutant.u_cfg_stable_sync.stage1 == gold.u_cfg_stable_sync.stage1);
            assume (mutant.u_cfg_stable_sync.stage2 == gold.u_cfg_stable_sync.stage2);
            assume (mutant.u_toggle_sync.stage1 == gold.u_toggle_sync.stage1);
            assume (mutant.u_toggle_sync.stage2 == gold.u_toggle_sync.stage2);
            assume (mutant.u_stat_ack_sync.stage1 == gold.u_stat_ack_sync.stage1);
            assume (mutant.u_stat_ack_sync.stage2 == gold.u_stat_ack_sync.stage2);
            assume (mutant.lane_enable == gold.lane_enable);
            assume (mutant.toggle_seen == gold.toggle_seen);
            assume (mutant.bist_request == gold.bist_request);
            assume (mutant.pending_no_tables == gold.pending_no_tables);
            assume (mutant.pending_refused == gold.pending_refused);
            assume (mutant.pending_frame_cut == gold.pending_frame_cut);
            assume (mutant.pending_done == gold.pending_done);
            assume (mutant.stat_data == gold.stat_data);
            assume (mutant.fresh == gold.fresh);
            assume (mutant.armed == gold.armed);
            assume (mutant.stat_req == gold.stat_req);
        end

        if (cycle < RESET_CYCLES) begin
            assume (rst);
        end
    end

    // EQUAL OUTPUTS
    always_comb begin
        assert (mutant_stat_req == gold_stat_req);
        assert (mutant_stat_data == gold_stat_data);
        assert (mutant_lane_enable == gold_lane_enable);
        assert (mutant_bist_request == gold_bist_request);
    end

endmodule
