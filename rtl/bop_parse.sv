// Backward parse of a segment: pricing lanes, cost window and the min-select recurrence.
module bop_parse #(
    parameter int LANES = 4
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_mode,
    input  logic [LANES-1:0]   lane_enable,

    // RECORDS
    input  logic               rec_valid,
    input  logic               rec_first,
    input  logic [8:0]         rec_pos,
    input  logic [9:0]         rec_len,
    input  logic [127:0]       rec_data,

    // TRACE ENTRIES
    output logic               ent_valid,
    output logic [8:0]         ent_pos,
    output logic [31:0]        ent_data,
    output logic               ent_last,
    output logic               busy,

    // TABLE WRITES
    input  logic               tbl_we,
    input  logic [1:0]         tbl_sel,
    input  logic [7:0]         tbl_index,
    input  logic [15:0]        tbl_price,

    // BIST
    input  logic               bist_sel,
    input  logic               bist_ce_256,
    input  logic               bist_ce_64,
    input  logic               bist_we,
    input  logic [7:0]         bist_addr,
    input  logic [1:0]         bist_wpat,
    input  logic               bist_check_256,
    input  logic               bist_check_64,
    input  logic [1:0]         bist_epat,
    output logic               bist_fail_lit,
    output logic [LANES-1:0]   bist_fail_window
);

    if (LANES < 3 || LANES > 5) begin : g_bad_lanes
        initial $fatal(1, "bop_parse: LANES is %0d, must be 3 to 5", LANES);
    end

    // CLOCK GATE
    logic group_clk;

    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (busy | rec_valid | tbl_we | rst),
        .test_enable (scan_mode),
        .gated_clk   (group_clk)
    );

    // CODE PRICE TABLES
    logic [18:0][11:0] length_price;
    logic [15:0][11:0] offset_price;
    logic [2:0][11:0]  repeat_price;

    always_ff @(posedge group_clk) begin
        if (rst) begin
            length_price <= '0;
            offset_price <= '0;
            repeat_price <= '0;
        end else if (tbl_we) begin
            for (int entry = 0; entry < 19; entry++) begin
                if (tbl_sel == 2'd1 && tbl_index == 8'(entry)) begin
                    length_price[entry] <= tbl_price[11:0];
                end
            end
            for (int entry = 0; entry < 16; entry++) begin
                if (tbl_sel == 2'd2 && tbl_index == 8'(entry)) begin
                    offset_price[entry] <= tbl_price[11:0];
                end
            end
            for (int entry = 0; entry < 3; entry++) begin
                if (tbl_sel == 2'd3 && tbl_index == 8'(entry + 1)) begin
                    repeat_price[entry] <= tbl_price[11:0];
                end
            end
        end
    end

    // WALK PIPELINE
    logic [5:1]          walk_valid;
    logic [4:1]          walk_first;
    logic [5:1][8:0]     walk_pos;
    logic [5:1][7:0]     walk_literal;
    logic [5:3][15:0]    walk_literal_price;
    logic [9:0]          remain;
    logic [LANES-1:0][23:0] slot_data;
    logic [LANES-1:0]    slot_enable;
    logic                select_active;

    always_ff @(posedge group_clk) begin
        if (rst) begin
            walk_valid <= '0;
        end else begin
            walk_valid <= {walk_valid[4:1], rec_valid};
        end
    end

    always_ff @(posedge group_clk) begin
        walk_first   <= {walk_first[3:1], rec_first};
        walk_pos     <= {walk_pos[4:1], rec_pos};
        walk_literal <= {walk_literal[4:1], rec_data[7:0]};
        remain       <= rec_len - {1'b0, rec_pos};
        slot_data    <= rec_data[8 +: 24 * LANES];
        slot_enable  <= lane_enable;
    end

    assign busy = (|walk_valid) | select_active;

    // LITERAL PRICES
    logic        literal_write;
    logic [31:0] literal_rdata;

    assign literal_write = tbl_we & (tbl_sel == 2'd0);

    bop_sram_sp #(
        .WORDS (256),
        .BITS  (32)
    ) u_lit_ram (
        .clk        (clk),
        .gate_open  (rst),
        .scan_mode  (scan_mode),
        .ce         (literal_write | walk_valid[1]),
        .we         (literal_write),
        .addr       (literal_write ? tbl_index : walk_literal[1]),
        .wdata      ({16'd0, tbl_price}),
        .rdata      (literal_rdata),
        .bist_sel   (bist_sel),
        .bist_ce    (bist_ce_256),
        .bist_we    (bist_we),
        .bist_addr  (bist_addr),
        .bist_wpat  (bist_wpat),
        .bist_check (bist_check_256),
        .bist_epat  (bist_epat),
        .bist_fail  (bist_fail_lit)
    );

    // The macro output arrives late in the cycle, so it goes straight into a register.
    always_ff @(posedge group_clk) begin
        walk_literal_price <= {walk_literal_price[4:3], literal_rdata[15:0]};
    end

    // PRICING LANES
    logic [LANES-1:0]       read_enable;
    logic [LANES-1:0][5:0]  read_addr;
    logic [LANES-1:0]       read_slot;
    logic [LANES-1:0][23:0] window_cost;
    logic [7:0][23:0]       recent_cost;
    logic [LANES-1:0][24:0] match_cost;
    logic [LANES-1:0][23:0] match_fields;

    bop_lane u_lane [LANES-1:0] (
        .clk          (group_clk),
        .rst          (rst),
        .slot_valid   (slot_enable & {LANES{walk_valid[1]}}),
        .remain       (remain),
        .pos          (walk_pos[1][6:0]),
        .slot         (slot_data),
        .length_price (length_price),
        .offset_price (offset_price),
        .repeat_price (repeat_price),
        .read_enable  (read_enable),
        .read_addr    (read_addr),
        .read_slot    (read_slot),
        .window_cost  (window_cost),
        .recent_cost  (recent_cost),
        .match_cost   (match_cost),
        .match_fields (match_fields)
    );

    // COST WINDOW
    logic        cost_valid;
    logic [6:0]  cost_pos;

    bop_window #(
        .LANES (LANES)
    ) u_window (
        .clk           (clk),
        .group_clk     (group_clk),
        .rst           (rst),
        .scan_mode     (scan_mode),
        .cost_valid    (cost_valid),
        .cost_pos      (cost_pos),
        .cost          (recent_cost[0]),
        .read_enable   (read_enable),
        .read_addr     (read_addr),
        .read_slot     (read_slot),
        .read_cost     (window_cost),
        .bist_sel      (bist_sel),
        .bist_ce_64    (bist_ce_64),
        .bist_we       (bist_we),
        .bist_addr     (bist_addr[5:0]),
        .bist_wpat     (bist_wpat),
        .bist_check_64 (bist_check_64),
        .bist_epat     (bist_epat),
        .bist_fail     (bist_fail_window)
    );

    // RECURRENCE
    // The cost is cleared after the last position of a segment and in empty cycles, because the
    // next segment starts from a cost of 0.
    bop_select #(
        .LANES (LANES)
    ) u_select (
        .clk           (group_clk),
        .rst           (rst),
        .valid         (walk_valid[5]),
        .pos           (walk_pos[5]),
        .literal       (walk_literal[5]),
        .literal_price (walk_literal_price[5]),
        .cost_reset    (~walk_valid[5] | (walk_valid[4] & walk_first[4])),
        .match_cost    (match_cost),
        .match_fields  (match_fields),
        .recent_cost   (recent_cost),
        .cost_valid    (cost_valid),
        .cost_pos      (cost_pos),
        .ent_valid     (ent_valid),
        .ent_pos       (ent_pos),
        .ent_data      (ent_data),
        .ent_last      (ent_last),
        .active        (select_active)
    );

endmodule
