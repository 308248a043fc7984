// Switched-domain core of the parser engine.
module bop_core #(
    parameter int LANES = 4
) (
    input  logic             clk,
    input  logic             core_rst,
    input  logic             scan_mode,
    input  logic             scan_en,
    input  logic [7:0]       scan_in,
    output logic [7:0]       scan_out,

    // CANDIDATE STREAM
    input  logic             cand_valid,
    output logic             cand_ready,
    input  logic [127:0]     cand_data,
    input  logic             cand_table,
    input  logic             cand_last,

    // SEQUENCE STREAM
    output logic             seq_valid,
    input  logic             seq_ready,
    output logic [63:0]      seq_data,
    output logic             seq_last,

    // POWER
    input  logic             drain_req,
    output logic             drained,
    output logic             core_idle,

    // REGISTER SHELL CROSSINGS
    input  logic [LANES-1:0] cfg_lane_enable,
    input  logic             cfg_stable,
    input  logic             bist_start_toggle,
    output logic             stat_req,
    output logic [31:0]      stat_data,
    input  logic             stat_ack
);

    if (LANES < 3 || LANES > 5) begin : g_check
        initial $fatal(1, "bop_core: LANES must be 3 to 5, not %0d", LANES);
    end

    // Chains are stitched in layout.
    assign scan_out = 8'd0;

    logic             held;
    logic             walk_idle;

    logic             tables_loaded;
    logic             event_no_tables;
    logic             event_frame_cut;
    logic             ingress_busy;
    logic [1:0]       seg_closed;
    logic [1:0][9:0]  seg_len;
    logic [1:0][8:0]  seg_top;
    logic [1:0]       seg_last;
    logic             seg_release;
    logic             seg_release_buf;
    logic             buffer_read_ce;
    logic             buffer_read_buf;
    logic [8:0]       buffer_read_pos;
    logic [1:0]       buffer_read_select;
    logic [127:0]     buffer_read_data;

    logic             tbl_we;
    logic [1:0]       tbl_sel;
    logic [7:0]       tbl_index;
    logic [15:0]      tbl_price;

    logic [LANES-1:0] lane_enable_cfg;
    logic [LANES-1:0] lane_enable;
    logic             rec_valid;
    logic             rec_first;
    logic [8:0]       rec_pos;
    logic [9:0]       rec_len;
    logic [127:0]     rec_data;
    logic             reader_idle;

    logic             trace_free;
    logic             trace_claim;
    logic [9:0]       trace_len;
    logic             trace_last;

    logic             ent_valid;
    logic [8:0]       ent_pos;
    logic [31:0]      ent_data;
    logic             ent_last;
    logic             parse_busy;

    logic             trace_ready;
    logic [9:0]       trace_ready_len;
    logic             trace_ready_last;
    logic             trace_read_ce;
    logic [7:0]       trace_read_addr;
    logic [63:0]      trace_read_data;
    logic             trace_release;
    logic             trace_busy;
    logic             traceback_busy;

    logic             bist_request;
    logic             bist_seen;
    logic             bist_decided;
    logic             bist_accept;
    logic             bist_refuse;
    logic             bist_active;
    logic             bist_block;
    logic             bist_running;
    logic             bist_done;
    logic [3:0]       bist_code;
    logic [11:0]      bist_fail_mask;

    logic             bist_sel;
    logic             bist_ce_256;
    logic             bist_ce_64;
    logic             bist_we;
    logic [7:0]       bist_addr;
    logic [1:0]       bist_wpat;
    logic             bist_check_256;
    logic             bist_check_64;
    logic [1:0]       bist_epat;
    logic [11:0]      bist_fail;
    logic [3:0]       fail_buffer;
    logic             fail_literal;
    logic [1:0]       fail_trace;
    logic [LANES-1:0] fail_window;

    // INGRESS
    bop_ingress u_ingress (
        .clk             (clk),
        .rst             (core_rst),
        .scan_mode       (scan_mode),
        .cand_valid      (cand_valid),
        .cand_ready      (cand_ready),
        .cand_data       (cand_data),
        .cand_table      (cand_table),
        .cand_last       (cand_last),
        .drain_req       (drain_req),
        .bist_block      (bist_block),
        .bist_accept     (bist_accept),
        .tables_loaded   (tables_loaded),
        .event_no_tables (event_no_tables),
        .event_frame_cut (event_frame_cut),
        .busy            (ingress_busy),
        .seg_closed      (seg_closed),
        .seg_len         (seg_len),
        .seg_top         (seg_top),
        .seg_last        (seg_last),
        .release_valid   (seg_release),
        .release_buf     (seg_release_buf),
        .read_ce         (buffer_read_ce),
        .read_buf        (buffer_read_buf),
        .read_pos        (buffer_read_pos),
        .read_select     (buffer_read_select),
        .read_data       (buffer_read_data),
        .walk_idle       (walk_idle),
        .tbl_we          (tbl_we),
        .tbl_sel         (tbl_sel),
        .tbl_index       (tbl_index),
        .tbl_price       (tbl_price),
        .bist_sel        (bist_sel),
        .bist_ce         (bist_ce_256),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_wpat       (bist_wpat),
        .bist_check      (bist_check_256),
        .bist_epat       (bist_epat),
        .bist_fail       (fail_buffer)
    );

    // SEGMENT READER
    bop_reader #(
        .LANES (LANES)
    ) u_reader (
        .clk            (clk),
        .rst            (core_rst),
        .scan_mode      (scan_mode),
        .seg_closed     (seg_closed),
        .seg_len        (seg_len),
        .seg_top        (seg_top),
        .seg_last       (seg_last),
        .release_valid  (seg_release),
        .release_buf    (seg_release_buf),
        .read_ce        (buffer_read_ce),
        .read_buf       (buffer_read_buf),
        .read_pos       (buffer_read_pos),
        .read_select    (buffer_read_select),
        .read_data      (buffer_read_data),
        .trace_free     (trace_free),
        .trace_claim    (trace_claim),
        .trace_len      (trace_len),
        .trace_last     (trace_last),
        .lane_enable_in (lane_enable_cfg),
        .lane_enable    (lane_enable),
        .rec_valid      (rec_valid),
        .rec_first      (rec_first),
        .rec_pos        (rec_pos),
        .rec_len        (rec_len),
        .rec_data       (rec_data),
        .idle           (reader_idle)
    );

    // A table beat is written only once every earlier segment is priced.
    assign walk_idle = reader_idle & ~parse_busy;

    // PARSER
    bop_parse #(
        .LANES (LANES)
    ) u_parse (
        .clk              (clk),
        .rst              (core_rst),
        .scan_mode        (scan_mode),
        .lane_enable      (lane_enable),
        .rec_valid        (rec_valid),
        .rec_first        (rec_first),
        .rec_pos          (rec_pos),
        .rec_len          (rec_len),
        .rec_data         (rec_data),
        .ent_valid        (ent_valid),
        .ent_pos          (ent_pos),
        .ent_data         (ent_data),
        .ent_last         (ent_last),
        .busy             (parse_busy),
        .tbl_we           (tbl_we),
        .tbl_sel          (tbl_sel),
        .tbl_index        (tbl_index),
        .tbl_price        (tbl_price),
        .bist_sel         (bist_sel),
        .bist_ce_256      (bist_ce_256),
        .bist_ce_64       (bist_ce_64),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_wpat        (bist_wpat),
        .bist_check_256   (bist_check_256),
        .bist_check_64    (bist_check_64),
        .bist_epat        (bist_epat),
        .bist_fail_lit    (fail_literal),
        .bist_fail_window (fail_window)
    );

    // TRACE STORE
    bop_trace_store u_trace (
        .clk         (clk),
        .rst         (core_rst),
        .scan_mode   (scan_mode),
        .claim_free  (trace_free),
        .claim       (trace_claim),
        .claim_len   (trace_len),
        .claim_last  (trace_last),
        .ent_valid   (ent_valid),
        .ent_pos     (ent_pos),
        .ent_data    (ent_data),
        .ent_last    (ent_last),
        .seg_ready   (trace_ready),
        .seg_len     (trace_ready_len),
        .seg_last    (trace_ready_last),
        .read_ce     (trace_read_ce),
        .read_addr   (trace_read_addr),
        .read_data   (trace_read_data),
        .release_seg (trace_release),
        .busy        (trace_busy),
        .bist_sel    (bist_sel),
        .bist_ce     (bist_ce_256),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_wpat   (bist_wpat),
        .bist_check  (bist_check_256),
        .bist_epat   (bist_epat),
        .bist_fail   (fail_trace)
    );

    // TRACEBACK
    bop_traceback u_traceback (
        .clk         (clk),
        .rst         (core_rst),
        .scan_mode   (scan_mode),
        .seg_ready   (trace_ready),
        .seg_len     (trace_ready_len),
        .seg_last    (trace_ready_last),
        .read_ce     (trace_read_ce),
        .read_addr   (trace_read_addr),
        .read_data   (trace_read_data),
        .release_seg (trace_release),
        .seq_valid   (seq_valid),
        .seq_ready   (seq_ready),
        .seq_data    (seq_data),
        .seq_last    (seq_last),
        .busy        (traceback_busy)
    );

    // HELD WORK
    assign held = ingress_busy
                | ~reader_idle
                | parse_busy
                | trace_busy
                | traceback_busy;

    // BIST DECISION
    // cand_ready is already low in the cycle after bist_request rises, so a
    // beat taken in the cycle before shows up here as held work.
    always_ff @(posedge clk) begin
        if (core_rst) begin
            bist_seen    <= 1'b0;
            bist_decided <= 1'b0;
            bist_accept  <= 1'b0;
            bist_refuse  <= 1'b0;
        end else begin
            bist_seen    <= bist_request & ~bist_seen & ~bist_decided;
            bist_decided <= bist_request & (bist_decided | bist_seen);
            bist_accept  <= bist_seen & ~held & ~drain_req;
            bist_refuse  <= bist_seen & (held | drain_req);
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            bist_active <= 1'b0;
        end else if (bist_accept) begin
            bist_active <= 1'b1;
        end else if (bist_done) begin
            bist_active <= 1'b0;
        end
    end

    assign bist_block = bist_request | bist_seen | bist_accept | bist_active | bist_running;

    // STATUS
    always_ff @(posedge clk) begin
        if (core_rst) begin
            core_idle <= 1'b1;
            drained   <= 1'b0;
        end else begin
            core_idle <= ~held & ~bist_active & ~bist_running;
            drained   <= drain_req & ~held & ~bist_active & ~bist_running;
        end
    end

    // MEMORY BIST
    assign bist_fail[3:0] = fail_buffer;
    assign bist_fail[4]   = fail_literal;
    assign bist_fail[6:5] = fail_trace;

    assign bist_fail[11:7] = 5'(fail_window);

    bop_bist #(
        .LANES (LANES)
    ) u_bist (
        .clk            (clk),
        .rst            (core_rst),
        .scan_mode      (scan_mode),
        .start          (bist_accept),
        .abort          (drain_req),
        .running        (bist_running),
        .done           (bist_done),
        .code           (bist_code),
        .fail_mask      (bist_fail_mask),
        .bist_sel       (bist_sel),
        .bist_ce_256    (bist_ce_256),
        .bist_ce_64     (bist_ce_64),
        .bist_we        (bist_we),
        .bist_addr      (bist_addr),
        .bist_wpat      (bist_wpat),
        .bist_check_256 (bist_check_256),
        .bist_check_64  (bist_check_64),
        .bist_epat      (bist_epat),
        .bist_fail      (bist_fail)
    );

    // REGISTER SHELL CROSSINGS
    bop_core_ctl #(
        .LANES (LANES)
    ) u_ctrl (
        .clk               (clk),
        .rst               (core_rst),
        .cfg_lane_enable   (cfg_lane_enable),
        .cfg_stable        (cfg_stable),
        .bist_start_toggle (bist_start_toggle),
        .stat_req          (stat_req),
        .stat_data         (stat_data),
        .stat_ack          (stat_ack),
        .lane_enable       (lane_enable_cfg),
        .bist_request      (bist_request),
        .bist_accept       (bist_accept),
        .bist_refuse       (bist_refuse),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_code         (bist_code),
        .bist_fail_mask    (bist_fail_mask),
        .idle              (core_idle),
        .tables_loaded     (tables_loaded),
        .event_no_tables   (event_no_tables),
        .event_frame_cut   (event_frame_cut)
    );

endmodule
