// Minimum over the lanes and the one-cycle literal recurrence.
module bop_select #(
    parameter int LANES = 4
) (
    input  logic                   clk,
    input  logic                   rst,

    // POSITION AT THE MINIMUM STAGE
    input  logic                   valid,
    input  logic [8:0]             pos,
    input  logic [7:0]             literal,
    input  logic [15:0]            literal_price,
    input  logic                   cost_reset,      // the next position starts a segment, or none follows
    input  logic [LANES-1:0][24:0] match_cost,
    input  logic [LANES-1:0][23:0] match_fields,

    // COSTS
    output logic [7:0][23:0]       recent_cost,     // entry 0 is the newest cost
    output logic                   cost_valid,
    output logic [6:0]             cost_pos,

    // TRACE ENTRIES
    output logic                   ent_valid,
    output logic [8:0]             ent_pos,
    output logic [31:0]            ent_data,
    output logic                   ent_last,
    output logic                   active
);

    // MINIMUM OVER LANES
    logic [LANES-1:0][LANES-1:0] not_above;       // [a][b]: lane a costs no more than lane b, a < b
    logic [LANES-1:0]            winner;
    logic [LANES-1:0]            saturated;
    logic [LANES-1:0][25:0]      lane_threshold;

    always_comb begin
        not_above = '0;
        for (int first = 0; first < LANES; first++) begin
            for (int second = first + 1; second < LANES; second++) begin
                not_above[first][second] = match_cost[first] <= match_cost[second];
            end
        end
    end

    // Ties go to the lowest lane.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            winner[lane] = 1'b1;
            for (int other = 0; other < lane; other++) begin
                winner[lane] = winner[lane] & ~not_above[other][lane];
            end
            for (int other = lane + 1; other < LANES; other++) begin
                winner[lane] = winner[lane] & not_above[lane][other];
            end
        end
    end

    // The literal wins when cost + price <= match, that is cost < match + 1 - price.
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            saturated[lane]      = match_cost[lane][24] | (&match_cost[lane][23:0]);
            lane_threshold[lane] = {2'b00, match_cost[lane][23:0]} + 26'd1 - {10'd0, literal_price};
        end
    end

    logic [23:0] best_cost;
    logic [25:0] best_threshold;
    logic        best_saturated;
    logic [23:0] best_fields;

    always_comb begin
        best_cost      = '0;
        best_threshold = '0;
        best_saturated = 1'b0;
        best_fields    = '0;
        for (int lane = 0; lane < LANES; lane++) begin
            best_cost      = best_cost | ({24{winner[lane]}} & match_cost[lane][23:0]);
            best_threshold = best_threshold | ({26{winner[lane]}} & lane_threshold[lane]);
            best_saturated = best_saturated | (winner[lane] & saturated[lane]);
            best_fields    = best_fields | ({24{winner[lane]}} & match_fields[lane]);
        end
    end

    // LOOP OPERANDS
    logic        s6_valid;
    logic [8:0]  s6_pos;
    logic [7:0]  s6_literal;
    logic [23:0] s6_fields;
    logic [23:0] s6_best_cost;
    logic [23:0] s6_threshold;
    logic [15:0] s6_literal_price;
    logic        force_literal;
    logic        compare_literal;
    logic        keep_match;
    logic        choice_forced;
    logic        choice_compare;

    // The cost register has no reset of its own. The cleared select flags zero it one cycle later,
    // which keeps the reset gate out of the literal loop.
    always_ff @(posedge clk) begin
        if (rst) begin
            s6_valid        <= 1'b0;
            force_literal   <= 1'b0;
            compare_literal <= 1'b0;
            keep_match      <= 1'b0;
        end else begin
            s6_valid        <= valid;
            force_literal   <= ~cost_reset & best_saturated;
            compare_literal <= ~cost_reset & ~best_saturated & ~best_threshold[25];
            keep_match      <= ~cost_reset & ~best_saturated;
        end
    end

    always_ff @(posedge clk) begin
        s6_pos           <= pos;
        s6_literal       <= literal;
        s6_fields        <= best_fields;
        s6_best_cost     <= best_cost;
        s6_threshold     <= best_threshold[23:0];
        s6_literal_price <= literal_price;
        choice_forced    <= best_saturated;
        choice_compare   <= ~best_saturated & ~best_threshold[25];
    end

    // LITERAL LOOP
    logic [23:0] cost;
    logic        below;
    logic [24:0] literal_sum;
    logic [23:0] literal_cost;
    logic        take_literal;
    logic        take_match;
    logic [23:0] cost_next;
    logic        literal_chosen;

    assign below          = cost < s6_threshold;
    assign literal_sum    = {1'b0, cost} + {9'd0, s6_literal_price};
    assign literal_cost   = literal_sum[23:0] | {24{literal_sum[24]}};
    assign take_literal   = force_literal | (compare_literal & below);
    assign take_match     = keep_match & ~(compare_literal & below);
    assign cost_next      = ({24{take_literal}} & literal_cost) | ({24{take_match}} & s6_best_cost);
    assign literal_chosen = choice_forced | (choice_compare & below);

    logic        s7_valid;
    logic [8:0]  s7_pos;
    logic [7:0]  s7_literal;
    logic [23:0] s7_fields;
    logic        s7_literal_chosen;

    always_ff @(posedge clk) begin
        if (rst) begin
            s7_valid <= 1'b0;
        end else begin
            s7_valid <= s6_valid;
        end
    end

    always_ff @(posedge clk) begin
        cost              <= cost_next;
        s7_pos            <= s6_pos;
        s7_literal        <= s6_literal;
        s7_fields         <= s6_fields;
        s7_literal_chosen <= literal_chosen;
    end

    // RECENT COSTS
    logic [6:0][23:0] older_cost;

    always_ff @(posedge clk) begin
        older_cost <= {older_cost[5:0], cost};
    end

    assign recent_cost = {older_cost, cost};
    assign cost_valid  = s7_valid;
    assign cost_pos    = s7_pos[6:0];

    // TRACE ENTRY
    always_ff @(posedge clk) begin
        if (rst) begin
            ent_valid <= 1'b0;
            ent_last  <= 1'b0;
            ent_pos   <= '0;
            ent_data  <= '0;
        end else begin
            ent_valid <= s7_valid;
            ent_last  <= s7_valid & (s7_pos == 9'd0);
            ent_pos   <= s7_pos & {9{s7_valid}};
            ent_data  <= {s7_literal, s7_fields & {24{~s7_literal_chosen}}} & {32{s7_valid}};
        end
    end

    assign active = s6_valid | s7_valid | ent_valid;

endmodule
