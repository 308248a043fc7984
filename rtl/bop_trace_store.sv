// Double-buffered trace store between the parser and the traceback.
module bop_trace_store (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,

    // CLAIM BY THE READER
    output logic        claim_free,
    input  logic        claim,
    input  logic [9:0]  claim_len,
    input  logic        claim_last,

    // ENTRIES FROM THE PARSER
    input  logic        ent_valid,
    input  logic [8:0]  ent_pos,
    input  logic [31:0] ent_data,
    input  logic        ent_last,

    // TRACEBACK SIDE
    output logic        seg_ready,
    output logic [9:0]  seg_len,
    output logic        seg_last,
    input  logic        read_ce,
    input  logic [7:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        release_seg,
    output logic        busy,

    // BIST
    input  logic        bist_sel,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic [1:0]  bist_wpat,
    input  logic        bist_check,
    input  logic [1:0]  bist_epat,
    output logic [1:0]  bist_fail          // store A, store B
);

    logic             gated_clk;
    logic             gate_enable;

    logic [1:0]       owned;               // claimed by a walk, until released
    logic [1:0]       full;                // every entry written
    logic [1:0][9:0]  buf_len;
    logic [1:0]       buf_last;
    logic             claim_ptr;
    logic             write_ptr;
    logic             read_ptr;

    logic             entry_valid;
    logic [8:0]       entry_pos;
    logic [31:0]      entry_data;
    logic             entry_last;
    logic [31:0]      odd_data;
    logic             write_word;
    logic             lone;
    logic [63:0]      write_data;

    logic [1:0]       ram_ce;
    logic [1:0]       ram_we;
    logic [1:0][7:0]  ram_addr;
    logic [1:0][63:0] ram_rdata;

    // TRACE CLOCK GATE
    assign gate_enable = rst | claim | ent_valid | entry_valid | release_seg;

    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
    );

    // OWNER FLAGS
    // Buffers are claimed, filled and released strictly in turn, so one
    // pointer per step is enough.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            claim_ptr <= 1'b0;
            write_ptr <= 1'b0;
            read_ptr  <= 1'b0;
        end else begin
            if (claim) begin
                claim_ptr <= ~claim_ptr;
            end
            if (write_word && entry_last) begin
                write_ptr <= ~write_ptr;
            end
            if (release_seg) begin
                read_ptr <= ~read_ptr;
            end
        end
    end

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_owner
        always_ff @(posedge gated_clk) begin
            if (rst) begin
                owned[buffer] <= 1'b0;
                full[buffer]  <= 1'b0;
            end else begin
                if (claim && claim_ptr == buffer) begin
                    owned[buffer] <= 1'b1;
                end else if (release_seg && read_ptr == buffer) begin
                    owned[buffer] <= 1'b0;
                end
                if (write_word && entry_last && write_ptr == buffer) begin
                    full[buffer] <= 1'b1;
                end else if (release_seg && read_ptr == buffer) begin
                    full[buffer] <= 1'b0;
                end
            end
        end

        always_ff @(posedge gated_clk) begin
            if (claim && claim_ptr == buffer) begin
                buf_len[buffer]  <= claim_len;
                buf_last[buffer] <= claim_last;
            end
        end
    end

    assign claim_free = ~owned[claim_ptr];
    assign seg_ready  = full[read_ptr];
    assign seg_len    = buf_len[read_ptr];
    assign seg_last   = buf_last[read_ptr];
    assign busy       = (owned != 2'b00) | entry_valid;

    // ENTRY REGISTERS
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            entry_valid <= 1'b0;
        end else begin
            entry_valid <= ent_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (ent_valid) begin
            entry_pos  <= ent_pos;
            entry_data <= ent_data;
            entry_last <= ent_last;
        end
    end

    // PAIRING BY POSITION PARITY
    // The walk runs backwards, so an odd entry waits for the even one below
    // it. The top entry of an odd-length segment is even and is written alone.
    always_ff @(posedge gated_clk) begin
        if (entry_valid && entry_pos[0]) begin
            odd_data <= entry_data;
        end
    end

    assign write_word = entry_valid & ~entry_pos[0];
    assign lone       = ({1'b0, entry_pos} + 10'd1) == buf_len[write_ptr];
    assign write_data = {(lone ? 32'd0 : odd_data), entry_data};

    // TRACE MACROS
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ram
        logic write_hit;
        logic read_hit;

        assign write_hit        = write_word & (write_ptr == buffer);
        assign read_hit         = read_ce & (read_ptr == buffer);
        assign ram_ce[buffer]   = write_hit | read_hit;
        assign ram_we[buffer]   = write_hit;
        assign ram_addr[buffer] = write_hit ? entry_pos[8:1] : read_addr;

        bop_sram_sp #(
            .WORDS (256),
            .BITS  (64)
        ) u_ram (
            .clk        (clk),
            .gate_open  (rst),
            .scan_mode  (scan_mode),
            .ce         (ram_ce[buffer]),
            .we         (ram_we[buffer]),
            .addr       (ram_addr[buffer]),
            .wdata      (write_data),
            .rdata      (ram_rdata[buffer]),
            .bist_sel   (bist_sel),
            .bist_ce    (bist_ce),
            .bist_we    (bist_we),
            .bist_addr  (bist_addr),
            .bist_wpat  (bist_wpat),
            .bist_check (bist_check),
            .bist_epat  (bist_epat),
            .bist_fail  (bist_fail[buffer])
        );
    end

    assign read_data = ram_rdata[read_ptr];

endmodule
