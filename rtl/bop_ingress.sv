// Candidate ingress: beat capture, segment buffers and table beats.
module bop_ingress (
    input  logic              clk,
    input  logic              rst,
    input  logic              scan_mode,

    // CANDIDATE PORT
    input  logic              cand_valid,
    output logic              cand_ready,
    input  logic [127:0]      cand_data,
    input  logic              cand_table,
    input  logic              cand_last,

    // CONTROL
    input  logic              drain_req,
    input  logic              bist_block,       // start requested, being decided or running
    input  logic              bist_accept,
    output logic              tables_loaded,
    output logic              event_no_tables,
    output logic              event_frame_cut,
    output logic              busy,

    // CLOSED SEGMENTS
    output logic [1:0]        seg_closed,       // owned by the reader until released
    output logic [1:0][9:0]   seg_len,
    output logic [1:0][8:0]   seg_top,          // last position, seg_len - 1
    output logic [1:0]        seg_last,
    input  logic              release_valid,
    input  logic              release_buf,

    // READ PORT
    input  logic              read_ce,
    input  logic              read_buf,
    input  logic [8:0]        read_pos,
    input  logic [1:0]        read_select,      // buffer and half read in the previous cycle
    output logic [127:0]      read_data,

    // TABLE WRITES
    input  logic              walk_idle,        // no record in the reader or the parser
    output logic              tbl_we,
    output logic [1:0]        tbl_sel,
    output logic [7:0]        tbl_index,
    output logic [15:0]       tbl_price,

    // BIST
    input  logic              bist_sel,
    input  logic              bist_ce,
    input  logic              bist_we,
    input  logic [7:0]        bist_addr,
    input  logic [1:0]        bist_wpat,
    input  logic              bist_check,
    input  logic [1:0]        bist_epat,
    output logic [3:0]        bist_fail         // buffer A low, A high, B low, B high
);

    logic         gated_clk;
    logic         watch_clk;
    logic         valid_seen;
    logic         capture_open;

    logic         in_valid;
    logic [127:0] in_data;
    logic         in_table;
    logic         in_last;

    logic         fill_buf;
    logic [8:0]   fill_count;

    logic         take;
    logic         in_record;
    logic         write_now;
    logic         discard_now;
    logic         table_clear;
    logic         commit_now;
    logic         consume_now;
    logic         close_write;
    logic         close_table;
    logic         close_drain;
    logic         close_now;
    logic         index_in_range;

    logic         stuck_next;
    logic         fill_buf_next;
    logic [1:0]   closed_next;
    logic [9:0]   count_next;
    logic         take_record;
    logic         close_take;
    logic         fill_buf_after;
    logic [1:0]   closed_after;
    logic         room;
    logic         ready_next;
    logic         gate_enable;

    logic [3:0]   ram_ce;
    logic [3:0]   ram_we;
    logic [3:0][7:0]   ram_addr;
    logic [3:0][127:0] ram_rdata;

    // FREE-RUNNING WATCH OF CAND_VALID
    // This flop keeps the gate open for the cycle after cand_valid falls, so
    // cand_ready and the capture registers see the edge that clears them. It
    // is clocked through a gate that is always open, which gives it the same
    // clock depth as the other candidate port registers.
    bop_clock_gate u_watch_gate (
        .clk         (clk),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (watch_clk)
    );

    always_ff @(posedge watch_clk) begin
        if (rst) begin
            valid_seen <= 1'b0;
        end else begin
            valid_seen <= cand_valid;
        end
    end

    // INGRESS CLOCK GATE
    assign gate_enable = rst
                       | cand_valid
                       | valid_seen
                       | in_valid
                       | tbl_we
                       | event_no_tables
                       | event_frame_cut
                       | release_valid
                       | bist_accept
                       | (drain_req & (fill_count != 9'd0));

    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // IN-STAGE DECISIONS
    assign take        = cand_valid & cand_ready;
    assign in_record   = in_valid & ~in_table;
    assign write_now   = in_record & tables_loaded & ~seg_closed[fill_buf];
    assign discard_now = in_record & ~tables_loaded;
    assign table_clear = (fill_count == 9'd0) & (seg_closed == 2'b00) & walk_idle;
    assign commit_now  = in_valid & in_table & table_clear;
    assign consume_now = write_now | discard_now | commit_now;
    assign close_write = write_now & (in_last | (fill_count == 9'd511));
    assign close_table = in_valid & in_table & (fill_count != 9'd0);
    assign close_drain = drain_req & ~in_valid & (fill_count != 9'd0);
    assign close_now   = close_write | close_table | close_drain;

    always_comb begin
        case (in_data[1:0])
            2'd0:    index_in_range = 1'b1;
            2'd1:    index_in_range = in_data[15:8] <= 8'd18;
            2'd2:    index_in_range = in_data[15:8] <= 8'd15;
            default: index_in_range = (in_data[15:8] >= 8'd1) & (in_data[15:8] <= 8'd3);
        endcase
    end

    // READY PREDICTION
    // cand_ready for the next cycle allows a beat that is written one cycle
    // later still, so the closures of the two beats ahead of it are applied
    // here. A record taken while the tables are unloaded counts as written.
    assign stuck_next     = take ? (cand_table & ~(table_clear & ~write_now))
                                 : (in_valid & ~consume_now);
    assign fill_buf_next  = fill_buf ^ close_now;
    assign closed_next    = seg_closed | ({1'b0, close_now} << fill_buf);
    assign count_next     = close_now ? 10'd0 : ({1'b0, fill_count} + {9'd0, write_now});
    assign take_record    = take & ~cand_table;
    assign close_take     = take_record & (cand_last | (count_next == 10'd511));
    assign fill_buf_after = fill_buf_next ^ close_take;
    assign closed_after   = closed_next | ({1'b0, close_take} << fill_buf_next);
    assign room           = ~closed_after[fill_buf_after];

    assign ready_next = cand_valid
                      & ~drain_req
                      & ~bist_block
                      & ~stuck_next
                      & room;

    // The capture enable is a copy of cand_ready, so the port flop drives
    // only the port.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            cand_ready   <= 1'b0;
            capture_open <= 1'b0;
        end else begin
            cand_ready   <= ready_next;
            capture_open <= ready_next;
        end
    end

    // BEAT CAPTURE
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else if (take) begin
            in_valid <= 1'b1;
        end else if (consume_now) begin
            in_valid <= 1'b0;
        end
    end

    // The capture registers load whenever cand_ready is high, which keeps
    // cand_valid off their enable. Without a transfer in_valid stays low.
    always_ff @(posedge gated_clk) begin
        if (capture_open) begin
            in_data  <= cand_data;
            in_table <= cand_table;
            in_last  <= cand_last;
        end
    end

    // SEGMENT FILL AND CLOSE
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            fill_buf   <= 1'b0;
            fill_count <= 9'd0;
        end else if (close_now) begin
            fill_buf   <= ~fill_buf;
            fill_count <= 9'd0;
        end else if (write_now) begin
            fill_count <= fill_count + 9'd1;
        end
    end

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_segment
        always_ff @(posedge gated_clk) begin
            if (rst) begin
                seg_closed[buffer] <= 1'b0;
            end else if (close_now && fill_buf == buffer) begin
                seg_closed[buffer] <= 1'b1;
            end else if (release_valid && release_buf == buffer) begin
                seg_closed[buffer] <= 1'b0;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (close_now && fill_buf == buffer) begin
                seg_len[buffer]  <= {1'b0, fill_count} + {9'd0, close_write};
                seg_top[buffer]  <= fill_count - {8'd0, ~close_write};
                seg_last[buffer] <= close_write & in_last;
            end
        end
    end

    // TABLES
    always_ff @(posedge gated_clk) begin
        if (rst || bist_accept) begin
            tables_loaded <= 1'b0;
        end else if (commit_now && in_data[2]) begin
            tables_loaded <= 1'b1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            tbl_we <= 1'b0;
        end else begin
            tbl_we <= commit_now & index_in_range;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (commit_now) begin
            tbl_sel   <= in_data[1:0];
            tbl_index <= in_data[15:8];
            tbl_price <= in_data[31:16];
        end
    end

    // EVENTS
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            event_no_tables <= 1'b0;
            event_frame_cut <= 1'b0;
        end else begin
            event_no_tables <= discard_now;
            event_frame_cut <= close_drain;
        end
    end

    assign busy = in_valid | (fill_count != 9'd0) | (seg_closed != 2'b00) | tbl_we;

    // SEGMENT BUFFERS
    // Macro 2*buffer+half holds positions 256*half to 256*half+255 of its buffer.
    for (genvar macro = 0; macro < 4; macro++) begin : g_ram
        logic write_hit;
        logic read_hit;

        assign write_hit       = write_now & ({fill_buf, fill_count[8]} == macro);
        assign read_hit        = read_ce & ({read_buf, read_pos[8]} == macro);
        assign ram_ce[macro]   = write_hit | read_hit;
        assign ram_we[macro]   = write_hit;
        assign ram_addr[macro] = write_hit ? fill_count[7:0] : read_pos[7:0];

        bop_sram_sp #(
            .WORDS (256),
            .BITS  (128)
        ) u_ram (
            .clk        (clk),
            .gate_open  (rst),
            .scan_mode  (scan_mode),
            .ce         (ram_ce[macro]),
            .we         (ram_we[macro]),
            .addr       (ram_addr[macro]),
            .wdata      (in_data),
            .rdata      (ram_rdata[macro]),
            .bist_sel   (bist_sel),
            .bist_ce    (bist_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wpat  (bist_wpat),
            .bist_check (bist_check),
            .bist_epat  (bist_epat),
            .bist_fail  (bist_fail[macro])
        );
    end

    assign read_data = ram_rdata[read_select];

endmodule
