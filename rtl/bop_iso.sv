// Isolation clamps on every output of the switched core.
module bop_iso (
    input  logic        iso,              // clamp request on clk
    input  logic        scan_mode,

    // CORE OUTPUTS
    input  logic        core_cand_ready,
    input  logic        core_seq_valid,
    input  logic [63:0] core_seq_data,
    input  logic        core_seq_last,
    input  logic        core_drained,
    input  logic        core_idle,
    input  logic        core_stat_req,
    input  logic [31:0] core_stat_data,
    input  logic [7:0]  core_scan_out,

    // CLAMPED OUTPUTS
    output logic        cand_ready,
    output logic        seq_valid,
    output logic [63:0] seq_data,
    output logic        seq_last,
    output logic        drained,
    output logic        idle,
    output logic        stat_req,
    output logic [31:0] stat_data,
    output logic [7:0]  scan_out,

    // CORE INPUT HOLD
    input  logic        cand_valid,
    output logic        core_cand_valid
);

    logic scan_mode_n;
    logic clamp;
    logic clamp_n;

    // CLAMP ENABLE
    // Kept cells, so that scan_mode overrides the isolation flop whatever it was shifted to.
    INVx2_ASAP7_75t_R u_scan_mode_inv (
        .A (scan_mode),
        .Y (scan_mode_n)
    );

    AND2x2_ASAP7_75t_R u_clamp_and (
        .A (iso),
        .B (scan_mode_n),
        .Y (clamp)
    );

    INVx2_ASAP7_75t_R u_clamp_inv (
        .A (clamp),
        .Y (clamp_n)
    );

    // STREAM OUTPUTS
    bop_clamp #(.WIDTH(1), .VALUE(1'b0)) u_cand_ready (
        .d       (core_cand_ready),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (cand_ready)
    );

    bop_clamp #(.WIDTH(1), .VALUE(1'b0)) u_seq_valid (
        .d       (core_seq_valid),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (seq_valid)
    );

    bop_clamp #(.WIDTH(64), .VALUE(1'b0)) u_seq_data (
        .d       (core_seq_data),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (seq_data)
    );

    bop_clamp #(.WIDTH(1), .VALUE(1'b0)) u_seq_last (
        .d       (core_seq_last),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (seq_last)
    );

    // POWER AND STATUS OUTPUTS
    bop_clamp #(.WIDTH(1), .VALUE(1'b0)) u_drained (
        .d       (core_drained),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (drained)
    );

    bop_clamp #(.WIDTH(1), .VALUE(1'b1)) u_idle (
        .d       (core_idle),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (idle)
    );

    bop_clamp #(.WIDTH(1), .VALUE(1'b0)) u_stat_req (
        .d       (core_stat_req),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (stat_req)
    );

    bop_clamp #(.WIDTH(32), .VALUE(1'b0)) u_stat_data (
        .d       (core_stat_data),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (stat_data)
    );

    // SCAN OUTPUTS
    bop_clamp #(.WIDTH(8), .VALUE(1'b0)) u_scan_out (
        .d       (core_scan_out),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (scan_out)
    );

    // The core is out of reset for a few cycles before the clamps lift. Holding cand_valid
    // low meanwhile keeps it from taking a beat that the source sees refused.
    bop_clamp #(.WIDTH(1), .VALUE(1'b0)) u_cand_valid (
        .d       (cand_valid),
        .clamp   (clamp),
        .clamp_n (clamp_n),
        .q       (core_cand_valid)
    );

endmodule
