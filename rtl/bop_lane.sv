// Pricing lane for one candidate slot, from truncation to its match cost.
module bop_lane (
    input  logic              clk,
    input  logic              rst,

    // RECORD SLOT
    input  logic              slot_valid,      // record valid and lane enabled
    input  logic [9:0]        remain,          // segment length minus position
    input  logic [6:0]        pos,
    input  logic [23:0]       slot,            // {hint, offset minus one, length}

    // CODE PRICE TABLES
    input  logic [18:0][11:0] length_price,
    input  logic [15:0][11:0] offset_price,
    input  logic [2:0][11:0]  repeat_price,    // repeat hints 1 to 3

    // COST WINDOW
    output logic              read_enable,
    output logic [5:0]        read_addr,
    output logic              read_slot,
    input  logic [23:0]       window_cost,
    input  logic [7:0][23:0]  recent_cost,     // entry j holds the cost 3 + j positions on

    // MATCH COST
    output logic [24:0]       match_cost,      // bit 24 alone marks an empty slot
    output logic [23:0]       match_fields     // {hint, offset minus one, truncated length}
);

    // TRUNCATION AND OFFSET CODE
    logic [6:0]  length;
    logic [14:0] offset;
    logic [1:0]  hint;
    logic        reaches_end;
    logic [6:0]  truncated;
    logic        priced;
    logic [15:0] distance;
    logic [3:0]  offset_code;
    logic [6:0]  target;
    logic [8:0]  source;

    assign length      = slot[6:0];
    assign offset      = slot[21:7];
    assign hint        = slot[23:22];
    assign reaches_end = {3'b000, length} >= remain;
    assign truncated   = reaches_end ? remain[6:0] : length;
    assign priced      = slot_valid & (length >= 7'd3) & (remain >= 10'd3);
    assign distance    = {1'b0, offset} + 16'd1;
    assign target      = pos + length;

    always_comb begin
        offset_code = 4'd0;
        for (int bit_index = 1; bit_index < 16; bit_index++) begin
            if (distance[bit_index]) begin
                offset_code = 4'(bit_index);
            end
        end
    end

    // A match that reaches the segment end selects no source, which gives it a cost of 0.
    always_comb begin
        for (int entry = 0; entry < 8; entry++) begin
            source[entry] = priced & ~reaches_end & (length == 7'(entry + 3));
        end
        source[8] = priced & ~reaches_end & (length >= 7'd11);
    end

    logic        s2_valid;
    logic [8:0]  s2_source;
    logic [6:0]  s2_length;
    logic [14:0] s2_offset;
    logic [1:0]  s2_hint;
    logic [3:0]  s2_offset_code;
    logic [6:0]  s2_target;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid  <= 1'b0;
            s2_source <= '0;
        end else begin
            s2_valid  <= priced;
            s2_source <= source;
        end
    end

    always_ff @(posedge clk) begin
        s2_length      <= truncated;
        s2_offset      <= offset;
        s2_hint        <= hint;
        s2_offset_code <= offset_code;
        s2_target      <= target;
    end

    assign read_enable = s2_source[8];
    assign read_addr   = s2_target[6:1];
    assign read_slot   = s2_target[0];

    // TABLE LOOKUP
    logic [6:0]  length_step;
    logic [4:0]  length_code;
    logic [2:0]  length_extra;
    logic [11:0] length_value;
    logic [11:0] other_value;
    logic [4:0]  extra_bits;

    assign length_step = s2_length - 7'd3;

    always_comb begin
        if (length_step < 7'd16) begin
            length_code  = length_step[4:0];
            length_extra = 3'd0;
        end else if (length_step < 7'd32) begin
            length_code  = 5'd16;
            length_extra = 3'd4;
        end else if (length_step < 7'd64) begin
            length_code  = 5'd17;
            length_extra = 3'd5;
        end else begin
            length_code  = 5'd18;
            length_extra = 3'd6;
        end
    end

    always_comb begin
        length_value = '0;
        for (int entry = 0; entry < 19; entry++) begin
            length_value = length_value | ({12{length_code == 5'(entry)}} & length_price[entry]);
        end
    end

    always_comb begin
        other_value = '0;
        for (int entry = 0; entry < 3; entry++) begin
            other_value = other_value | ({12{s2_hint == 2'(entry + 1)}} & repeat_price[entry]);
        end
        if (s2_hint == 2'd0) begin
            other_value = offset_price[s2_offset_code];
        end
    end
    assign extra_bits   = {2'b00, length_extra} + ((s2_hint == 2'd0) ? {1'b0, s2_offset_code} : 5'd0);

    logic        s3_valid;
    logic [8:0]  s3_source;
    logic [11:0] s3_length_value;
    logic [11:0] s3_other_value;
    logic [4:0]  s3_extra_bits;
    logic [23:0] s3_fields;

    always_ff @(posedge clk) begin
        if (rst) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s3_source       <= s2_source;
        s3_length_value <= length_value;
        s3_other_value  <= other_value;
        s3_extra_bits   <= extra_bits;
        s3_fields       <= {s2_hint, s2_offset, s2_length};
    end

    // MATCH PRICE
    logic [13:0] price;

    assign price = {2'b00, s3_length_value} + {2'b00, s3_other_value} + {5'd0, s3_extra_bits, 4'd0};

    logic        s4_valid;
    logic [8:0]  s4_source;
    logic [13:0] s4_price;
    logic [23:0] s4_fields;

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
        end else begin
            s4_valid <= s3_valid;
        end
    end

    always_ff @(posedge clk) begin
        s4_source <= s3_source;
        s4_price  <= price;
        s4_fields <= s3_fields;
    end

    // BYPASS SELECT AND PRICE ADD
    logic [23:0] source_cost;
    logic [24:0] match_sum;
    logic [24:0] match_next;

    always_comb begin
        source_cost = {24{s4_source[8]}} & window_cost;
        for (int entry = 0; entry < 8; entry++) begin
            source_cost = source_cost | ({24{s4_source[entry]}} & recent_cost[entry]);
        end
    end

    assign match_sum  = {1'b0, source_cost} + {11'd0, s4_price};
    assign match_next = s4_valid ? {1'b0, match_sum[23:0] | {24{match_sum[24]}}} : 25'h1000000;

    always_ff @(posedge clk) begin
        match_cost   <= match_next;
        match_fields <= s4_fields;
    end

endmodule
