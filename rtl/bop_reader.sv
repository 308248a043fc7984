// Backward reader of closed segments into the parser's record port.
module bop_reader #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_mode,

    // CLOSED SEGMENTS
    input  logic [1:0]        seg_closed,
    input  logic [1:0][9:0]   seg_len,
    input  logic [1:0][8:0]   seg_top,
    input  logic [1:0]        seg_last,
    output logic              release_valid,
    output logic              release_buf,

    // SEGMENT BUFFER READ
    output logic              read_ce,
    output logic              read_buf,
    output logic [8:0]        read_pos,
    output logic [1:0]        read_select,
    input  logic [127:0]      read_data,

    // TRACE BUFFER CLAIM
    input  logic              trace_free,
    output logic              trace_claim,
    output logic [9:0]        trace_len,
    output logic              trace_last,

    // RECORDS
    input  logic [LANES-1:0]  lane_enable_in,
    output logic [LANES-1:0]  lane_enable,
    output logic              rec_valid,
    output logic              rec_first,
    output logic [8:0]        rec_pos,
    output logic [9:0]        rec_len,
    output logic [127:0]      rec_data,
    output logic              idle
);

    logic             gated_clk;
    logic             gate_enable;

    logic             next_buf;
    logic             active;
    logic             first;
    logic [8:0]       pos;
    logic             at_zero;             // pos is 0
    logic [9:0]       len;
    logic [LANES-1:0] lanes_sampled;
    logic             start;
    logic             final_read;

    logic             stage_valid;
    logic             stage_first;
    logic [8:0]       stage_pos;
    logic [9:0]       stage_len;
    logic             rec_valid_delayed;

    assign final_read = active & at_zero;
    assign start      = seg_closed[next_buf] & trace_free & (~active | final_read);

    // READER CLOCK GATE
    assign gate_enable = rst
                       | start
                       | active
                       | stage_valid
                       | rec_valid
                       | rec_valid_delayed
                       | release_valid;

    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // WALK CONTROL
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            next_buf <= 1'b0;
            active   <= 1'b0;
            first    <= 1'b0;
            read_buf <= 1'b0;
        end else if (start) begin
            next_buf <= ~next_buf;
            active   <= 1'b1;
            first    <= 1'b1;
            read_buf <= next_buf;
        end else if (final_read) begin
            active   <= 1'b0;
            first    <= 1'b0;
        end else begin
            first    <= 1'b0;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            pos           <= seg_top[next_buf];
            at_zero       <= seg_top[next_buf] == 9'd0;
            len           <= seg_len[next_buf];
            lanes_sampled <= lane_enable_in;
        end else if (active) begin
            pos           <= pos - 9'd1;
            at_zero       <= pos == 9'd1;
        end
    end

    assign read_ce     = active;
    assign read_pos    = pos;
    assign trace_claim = start;
    assign trace_len   = seg_len[next_buf];
    assign trace_last  = seg_last[next_buf];

    // BUFFER RELEASE
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= final_read;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (final_read) begin
            release_buf <= read_buf;
        end
    end

    // READ DATA STAGE
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= active;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (active) begin
            stage_first <= first;
            stage_pos   <= pos;
            stage_len   <= len;
            read_select <= {read_buf, pos[8]};
        end
    end

    // RECORD REGISTERS
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            rec_valid         <= 1'b0;
            rec_valid_delayed <= 1'b0;
        end else begin
            rec_valid         <= stage_valid;
            rec_valid_delayed <= rec_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stage_valid) begin
            rec_first <= stage_first;
            rec_pos   <= stage_pos;
            rec_len   <= stage_len;
            rec_data  <= read_data;
        end
    end

    // Lane enables change only with the first record of a walk.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            lane_enable <= '1;
        end else if (stage_valid && stage_first) begin
            lane_enable <= lanes_sampled;
        end
    end

    assign idle = ~active & ~stage_valid & ~rec_valid & ~rec_valid_delayed;

endmodule
