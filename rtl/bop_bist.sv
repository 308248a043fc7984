// March C- memory test of every macro in parallel through the shared wrapper bus.
module bop_bist #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,
    input  logic        start,
    input  logic        abort,
    output logic        running,
    output logic        done,
    output logic [3:0]  code,
    output logic [11:0] fail_mask,

    // WRAPPER BUS
    output logic        bist_sel,
    output logic        bist_ce_256,
    output logic        bist_ce_64,
    output logic        bist_we,
    output logic [7:0]  bist_addr,
    output logic [1:0]  bist_wpat,
    output logic        bist_check_256,
    output logic        bist_check_64,
    output logic [1:0]  bist_epat,
    input  logic [11:0] bist_fail
);

    if (LANES < 3 || LANES > 5) begin : g_lanes_check
        initial $fatal(1, "bop_bist: LANES must be 3 to 5");
    end

    localparam logic [3:0] CODE_PASS    = 4'hA;
    localparam logic [3:0] CODE_FAIL    = 4'h5;
    localparam logic [3:0] CODE_ABORTED = 4'h3;

    localparam logic [11:0] MACRO_MASK = 12'((1 << (7 + LANES)) - 1);

    // Backgrounds alternate by column, so neighbouring bit lines always hold opposite values.
    localparam logic [1:0] PATTERN_ZERO = 2'b10;
    localparam logic [1:0] PATTERN_ONE  = 2'b01;

    // Elements 0 to 5 are the march, 6 and 7 let the last read reach its check.
    localparam logic [2:0] ELEMENT_LAST_OP = 3'd5;
    localparam logic [2:0] ELEMENT_FINISH  = 3'd7;

    logic        bist_clk;
    logic [2:0]  element;
    logic [7:0]  count;
    logic        phase;
    logic        two_ops;
    logic        descending;
    logic        op_write;
    logic        op_value;
    logic        op_valid;
    logic [7:0]  op_addr;
    logic [11:0] mask_next;

    // CLOCK GATE
    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (start || running || done || rst),
        .test_enable (scan_mode),
        .gated_clk   (bist_clk)
    );

    // MARCH ELEMENTS
    // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
    assign two_ops    = (element >= 3'd1) && (element <= 3'd4);
    assign descending = (element == 3'd3) || (element == 3'd4);
    assign op_valid   = (element <= ELEMENT_LAST_OP);
    assign op_write   = (element == 3'd0) || (two_ops && phase);
    assign op_value   = op_write ? ((element == 3'd1) || (element == 3'd3))
                                 : ((element == 3'd2) || (element == 3'd4));
    assign op_addr    = descending ? ~count : count;

    assign mask_next = fail_mask | (bist_fail & MACRO_MASK);

    // SEQUENCER
    always_ff @(posedge bist_clk) begin
        if (rst) begin
            running   <= 1'b0;
            done      <= 1'b0;
            code      <= 4'h0;
            fail_mask <= 12'd0;
            element   <= 3'd0;
            count     <= 8'd0;
            phase     <= 1'b0;
        end else if (running && abort) begin
            running   <= 1'b0;
            done      <= 1'b1;
            code      <= CODE_ABORTED;
        end else if (running) begin
            fail_mask <= mask_next;
            if (element == ELEMENT_FINISH) begin
                running <= 1'b0;
                done    <= 1'b1;
                code    <= (mask_next != 12'd0) ? CODE_FAIL : CODE_PASS;
            end else if (!op_valid) begin
                element <= element + 3'd1;
            end else if (two_ops && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                count <= count + 8'd1;
                if (count == 8'd255) begin
                    element <= element + 3'd1;
                end
            end
        end else if (start) begin
            running   <= 1'b1;
            done      <= 1'b0;
            fail_mask <= 12'd0;
            element   <= 3'd0;
            count     <= 8'd0;
            phase     <= 1'b0;
        end else begin
            done <= 1'b0;
        end
    end

    // WRAPPER BUS
    // The bus is registered, and each check is raised in the cycle after its read,
    // when the macros present the word.
    always_ff @(posedge bist_clk) begin
        if (rst || !running || abort) begin
            bist_sel       <= 1'b0;
            bist_ce_256    <= 1'b0;
            bist_ce_64     <= 1'b0;
            bist_we        <= 1'b0;
            bist_addr      <= 8'd0;
            bist_wpat      <= PATTERN_ZERO;
            bist_check_256 <= 1'b0;
            bist_check_64  <= 1'b0;
            bist_epat      <= PATTERN_ZERO;
        end else begin
            bist_sel       <= (element != ELEMENT_FINISH);
            bist_ce_256    <= op_valid;
            bist_ce_64     <= op_valid && (op_addr[7:6] == 2'd0);
            bist_we        <= op_write;
            bist_addr      <= op_addr;
            bist_wpat      <= op_value ? PATTERN_ONE : PATTERN_ZERO;
            bist_check_256 <= bist_ce_256 && !bist_we;
            bist_check_64  <= bist_ce_64 && !bist_we;
            bist_epat      <= bist_wpat;
        end
    end

endmodule
