// Forward traceback of a priced segment into sequence beats.
module bop_traceback (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,

    // PRICED SEGMENT
    input  logic        seg_ready,
    input  logic [9:0]  seg_len,
    input  logic        seg_last,
    output logic        read_ce,
    output logic [7:0]  read_addr,
    input  logic [63:0] read_data,
    output logic        release_seg,

    // SEQUENCE PORT
    output logic        seq_valid,
    input  logic        seq_ready,
    output logic [63:0] seq_data,
    output logic        seq_last,

    output logic        busy
);

    localparam int DEPTH = 8;

    logic             gated_clk;
    logic             gate_enable;

    logic             active;
    logic [9:0]       len;
    logic             frame_last;
    logic [7:0]       last_word;
    logic             issue_done;
    logic             ended;
    logic             start;
    logic             issue;
    logic             finish;
    logic             credit;
    logic [4:0]       credit_need;

    logic             fetch_valid;
    logic             fetch_load;
    logic [7:0]       fetch_addr;
    logic             word_valid;
    logic [7:0]       word_addr;
    logic [63:0]      word;
    logic [9:0]       fetch_remain;        // positions from the fetched word to the segment end
    logic [1:0]       fetch_literal;
    logic             word_single;         // the word holds the last position alone
    logic [1:0]       end_if_on;
    logic [1:0][9:0]  after_on;
    logic [1:0]       literal;
    logic [1:0]       on_path;
    logic [1:0]       path_end;

    logic [9:0]       cursor;
    logic [2:0]       run_count;
    logic [55:0]      run_bytes;

    logic [9:0]       cursor_next;
    logic [2:0]       count_next;
    logic [55:0]      bytes_next;
    logic             ended_next;
    logic [31:0]      entry;
    logic [1:0]       beat_count;
    logic [1:0][64:0] beat_data;
    logic [3:0]       level;
    logic             hold_final;
    logic [1:0]       beat_total;          // beats of the word before the last is held
    logic             final_pending;
    logic [64:0]      final_beat;
    logic             release_final;

    // TRACEBACK CLOCK GATE
    // The sequence port registers are in this group.
    assign gate_enable = rst
                       | start
                       | active
                       | release_seg
                       | (level != 4'd0)
                       | seq_valid;

    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // SEGMENT CONTROL
    assign start  = seg_ready & ~active & ~release_seg;
    assign finish = active & issue_done & ~issue & ~fetch_valid & ~word_valid;

    always_ff @(posedge gated_clk) begin
        if (rst) begin
            active      <= 1'b0;
            release_seg <= 1'b0;
        end else begin
            release_seg <= finish;
            if (start) begin
                active <= 1'b1;
            end else if (finish) begin
                active <= 1'b0;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (start) begin
            len        <= seg_len;
            frame_last <= seg_last;
            last_word  <= 8'((seg_len - 10'd1) >> 1);
        end
    end

    // WORD FETCH
    // A read is issued only when the FIFO has room for two beats from it and
    // from every word still in flight, so a fetched word is never stalled.
    // Every word is read even after the path has ended, which keeps the time
    // of a segment's last beat independent of where its path ends.
    assign credit_need = 5'd2 + {3'd0, fetch_valid, 1'b0} + {3'd0, word_valid, 1'b0};
    assign credit      = ({1'b0, level} + credit_need) <= 5'(DEPTH);
    assign issue       = active & ~issue_done & credit;
    assign read_ce     = issue;

    // Path state is cleared by the release of the previous segment, so the
    // start decision only loads the length.
    always_ff @(posedge gated_clk) begin
        if (rst || release_seg) begin
            read_addr  <= 8'd0;
            issue_done <= 1'b0;
        end else if (issue) begin
            read_addr  <= read_addr + 8'd1;
            issue_done <= read_addr == last_word;
        end
    end

    // fetch_load is a copy of fetch_valid that carries the wide load enable,
    // which keeps that fan-out off the issue decision.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            fetch_load  <= 1'b0;
            word_valid  <= 1'b0;
        end else begin
            fetch_valid <= issue;
            fetch_load  <= issue;
            word_valid  <= fetch_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (issue) begin
            fetch_addr <= read_addr;
        end
    end

    // WORD DECODE
    // Everything about a word that does not depend on the path so far is
    // found before the word is registered: which entries are literals, the
    // position after each entry, and whether the entry would end the path.
    assign fetch_remain  = len - {1'b0, fetch_addr, 1'b0};
    assign fetch_literal = {read_data[38:32] == 7'd0, read_data[6:0] == 7'd0};

    always_ff @(posedge gated_clk) begin
        if (fetch_load) begin
            word          <= read_data;
            word_addr     <= fetch_addr;
            word_single   <= fetch_remain == 10'd1;
            literal       <= fetch_literal;
            end_if_on[0]  <= fetch_literal[0] ? (fetch_remain == 10'd1)
                                              : ({3'd0, read_data[6:0]} >= fetch_remain);
            end_if_on[1]  <= fetch_literal[1] ? (fetch_remain == 10'd2)
                                              : ({3'd0, read_data[38:32]} >= fetch_remain - 10'd1);
            after_on[0]   <= {1'b0, fetch_addr, 1'b0} + (fetch_literal[0] ? 10'd1 : {3'd0, read_data[6:0]});
            after_on[1]   <= {1'b0, fetch_addr, 1'b1} + (fetch_literal[1] ? 10'd1 : {3'd0, read_data[38:32]});
        end
    end

    // PATH FOLLOWING
    // Both entries of a word are taken in one cycle. A match moves the cursor
    // past the second entry, so a word never yields more than two beats. A
    // match that ends the path leaves the cursor past the second entry, so
    // only a lone last entry has to be kept off the path explicitly.
    assign on_path[0]  = word_valid & ~ended & (cursor == {1'b0, word_addr, 1'b0});
    assign on_path[1]  = word_valid & ~ended & ~word_single
                       & ((on_path[0] & literal[0]) | (cursor == {1'b0, word_addr, 1'b1}));
    assign path_end    = on_path & end_if_on;
    assign ended_next  = ended | (path_end != 2'b00);
    assign cursor_next = on_path[1] ? after_on[1] : (on_path[0] ? after_on[0] : cursor);

    always_comb begin
        count_next   = run_count;
        bytes_next   = run_bytes;
        beat_count   = 2'd0;
        beat_data[0] = '0;
        beat_data[1] = '0;
        entry        = '0;

        for (int half = 0; half < 2; half++) begin
            entry = word[32*half +: 32];
            if (on_path[half]) begin
                if (literal[half]) begin
                    for (int slot = 0; slot < 7; slot++) begin
                        if (count_next == 3'(slot)) begin
                            bytes_next[8*slot +: 8] = entry[31:24];
                        end
                    end
                    count_next = count_next + 3'd1;
                    if (count_next == 3'd7) begin
                        beat_data[beat_count[0]] = {1'b0, 1'b0, 4'd0, 3'd7, bytes_next};
                        beat_count               = beat_count + 2'd1;
                        count_next               = 3'd0;
                        bytes_next               = '0;
                    end
                end else begin
                    if (count_next != 3'd0) begin
                        beat_data[beat_count[0]] = {1'b0, 1'b0, 4'd0, count_next, bytes_next};
                        beat_count               = beat_count + 2'd1;
                    end
                    beat_data[beat_count[0]] = {1'b0, 1'b1, 39'd0, entry[23:0]};
                    beat_count               = beat_count + 2'd1;
                    count_next               = 3'd0;
                    bytes_next               = '0;
                end
            end
        end

        // Runs never cross the segment end.
        if (path_end != 2'b00) begin
            if (count_next != 3'd0) begin
                beat_data[beat_count[0]] = {1'b0, 1'b0, 4'd0, count_next, bytes_next};
                beat_count               = beat_count + 2'd1;
                count_next               = 3'd0;
                bytes_next               = '0;
            end
            beat_data[beat_count[0] - 1'b1][64] = frame_last;
        end

        // The last beat of a path that ends early waits for the last word.
        beat_total    = beat_count;
        hold_final    = (path_end != 2'b00) & (word_addr != last_word);
        release_final = word_valid & ended & final_pending & (word_addr == last_word);
        if (hold_final) begin
            beat_count = beat_count - 2'd1;
        end
        if (release_final) begin
            beat_data[0] = final_beat;
            beat_count   = 2'd1;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst || release_seg) begin
            final_pending <= 1'b0;
        end else if (hold_final) begin
            final_pending <= 1'b1;
        end else if (release_final) begin
            final_pending <= 1'b0;
        end
    end

    // The last beat of every word is kept until the path ends, so the load
    // enable waits on no beat logic.
    always_ff @(posedge gated_clk) begin
        if (word_valid && !ended) begin
            final_beat <= (beat_total == 2'd2) ? beat_data[1] : beat_data[0];
        end
    end

    always_ff @(posedge gated_clk) begin
        if (rst || release_seg) begin
            cursor    <= 10'd0;
            run_count <= 3'd0;
            run_bytes <= '0;
            ended     <= 1'b0;
        end else begin
            cursor    <= cursor_next;
            run_count <= count_next;
            run_bytes <= bytes_next;
            ended     <= ended_next;
        end
    end

    // OUTPUT FIFO
    bop_beat_fifo #(
        .DEPTH (DEPTH),
        .WIDTH (65)
    ) u_fifo (
        .clk         (gated_clk),
        .rst         (rst),
        .write_open  (word_valid & (~ended | final_pending)),
        .write_count (beat_count),
        .write_data  (beat_data),
        .level       (level),
        .out_valid   (seq_valid),
        .out_ready   (seq_ready),
        .out_data    ({seq_last, seq_data})
    );

    assign busy = active | release_seg | (level != 4'd0) | seq_valid;

endmodule
