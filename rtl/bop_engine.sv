// Backward optimal parser engine: always-on shell around the switched core.
module bop_engine #(
    parameter int LANES = 5
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // CANDIDATE STREAM
    input  logic         cand_valid,
    output logic         cand_ready,
    input  logic [127:0] cand_data,
    input  logic         cand_table,
    input  logic         cand_last,

    // SEQUENCE STREAM
    output logic         seq_valid,
    input  logic         seq_ready,
    output logic [63:0]  seq_data,
    output logic         seq_last,

    // REGISTER PORT
    input  logic         reg_req,
    input  logic         reg_we,
    input  logic [7:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // POWER HANDSHAKE
    input  logic         pwr_req,
    output logic         pwr_ack,
    output logic         pwr_idle,

    // SCAN
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [9:0]   scan_in,
    output logic [9:0]   scan_out
);

    if (LANES < 3 || LANES > 5) begin : g_lanes_check
        initial $fatal(1, "bop_engine: LANES must be 3 to 5");
    end

    logic             reg_rst;
    logic             core_on;
    logic             iso;
    logic             core_rst;
    logic             drain_req;
    logic             drained;
    logic             idle;
    logic [LANES-1:0] cfg_lane_enable;
    logic             cfg_stable;
    logic             bist_start_toggle;
    logic             stat_req;
    logic [31:0]      stat_data;
    logic             stat_ack;
    logic             core_cand_valid;

    // CORE OUTPUTS BEFORE THE CLAMPS
    logic             core_cand_ready;
    logic             core_seq_valid;
    logic [63:0]      core_seq_data;
    logic             core_seq_last;
    logic             core_drained;
    logic             core_idle;
    logic             core_stat_req;
    logic [31:0]      core_stat_data;
    logic [7:0]       core_scan_out;

    // REGISTER SHELL
    bop_regs #(.LANES(LANES)) u_regs (
        .reg_clk           (reg_clk),
        .rst               (reg_rst),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .core_on           (core_on),
        .cfg_lane_enable   (cfg_lane_enable),
        .cfg_stable        (cfg_stable),
        .bist_start_toggle (bist_start_toggle),
        .stat_req          (stat_req),
        .stat_data         (stat_data),
        .stat_ack          (stat_ack)
    );

    // POWER STATE
    bop_power u_power (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .pwr_req   (pwr_req),
        .pwr_ack   (pwr_ack),
        .pwr_idle  (pwr_idle),
        .reg_rst   (reg_rst),
        .core_on   (core_on),
        .iso       (iso),
        .core_rst  (core_rst),
        .drain_req (drain_req),
        .drained   (drained),
        .core_idle (idle)
    );

    // ISOLATION
    bop_iso u_iso (
        .iso             (iso),
        .scan_mode       (scan_mode),
        .core_cand_ready (core_cand_ready),
        .core_seq_valid  (core_seq_valid),
        .core_seq_data   (core_seq_data),
        .core_seq_last   (core_seq_last),
        .core_drained    (core_drained),
        .core_idle       (core_idle),
        .core_stat_req   (core_stat_req),
        .core_stat_data  (core_stat_data),
        .core_scan_out   (core_scan_out),
        .cand_ready      (cand_ready),
        .seq_valid       (seq_valid),
        .seq_data        (seq_data),
        .seq_last        (seq_last),
        .drained         (drained),
        .idle            (idle),
        .stat_req        (stat_req),
        .stat_data       (stat_data),
        .scan_out        (scan_out[7:0]),
        .cand_valid      (cand_valid),
        .core_cand_valid (core_cand_valid)
    );

    // SWITCHED CORE
    bop_core #(.LANES(LANES)) u_core (
        .clk               (clk),
        .core_rst          (core_rst),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:0]),
        .scan_out          (core_scan_out),
        .cand_valid        (core_cand_valid),
        .cand_ready        (core_cand_ready),
        .cand_data         (cand_data),
        .cand_table        (cand_table),
        .cand_last         (cand_last),
        .seq_valid         (core_seq_valid),
        .seq_ready         (seq_ready),
        .seq_data          (core_seq_data),
        .seq_last          (core_seq_last),
        .drain_req         (drain_req),
        .drained           (core_drained),
        .core_idle         (core_idle),
        .cfg_lane_enable   (cfg_lane_enable),
        .cfg_stable        (cfg_stable),
        .bist_start_toggle (bist_start_toggle),
        .stat_req          (core_stat_req),
        .stat_data         (core_stat_data),
        .stat_ack          (stat_ack)
    );

    // ALWAYS-ON CHAINS
    // Chains 8 (reg_clk) and 9 (clk) are stitched in layout.
    assign scan_out[9:8] = 2'b00;

endmodule
