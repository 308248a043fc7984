// Sequence beat FIFO with two write ports and a registered output.
module bop_beat_fifo #(
    parameter int DEPTH = 8,
    parameter int WIDTH = 65,
    parameter int PBITS = $clog2(DEPTH)
) (
    input  logic                  clk,
    input  logic                  rst,

    // WRITE SIDE
    input  logic                  write_open,     // two slots are free and may be written
    input  logic [1:0]            write_count,    // beats written this cycle, in order
    input  logic [1:0][WIDTH-1:0] write_data,
    output logic [PBITS:0]        level,

    // READ SIDE
    output logic                  out_valid,
    input  logic                  out_ready,
    output logic [WIDTH-1:0]      out_data
);

    logic [WIDTH-1:0] slot [DEPTH];
    logic [PBITS-1:0] base_ptr;
    logic [PBITS:0]   base_level;
    logic [1:0]       added;               // beats written in the cycle before
    logic [PBITS-1:0] write_ptr;
    logic [PBITS-1:0] second_ptr;
    logic [PBITS-1:0] read_ptr;
    logic             pop;
    logic             advance;
    logic [WIDTH-1:0] head_data;

    if (DEPTH != (1 << PBITS) || DEPTH < 4) begin : g_check
        initial $fatal(1, "bop_beat_fifo: DEPTH must be a power of two of at least 4");
    end

    // POINTERS AND LEVEL
    // write_count comes late, so it is only registered, and the beats that it
    // adds are counted into the pointer and the level one cycle later.
    assign write_ptr  = base_ptr + PBITS'(added);
    assign second_ptr = write_ptr + 1'b1;
    assign level      = base_level + (PBITS + 1)'(added);
    assign pop        = (level != '0) & advance;

    always_ff @(posedge clk) begin
        if (rst) begin
            base_ptr   <= '0;
            base_level <= '0;
            added      <= 2'd0;
            read_ptr   <= '0;
        end else begin
            base_ptr   <= write_ptr;
            base_level <= level - (PBITS + 1)'(pop);
            added      <= write_count;
            read_ptr   <= read_ptr + PBITS'(pop);
        end
    end

    // STORAGE
    // The two slots at the write pointer are loaded whenever the writer may
    // write, and write_count only moves the pointer. This keeps the late count
    // off the wide slot enables. The writer guarantees that both slots are free.
    for (genvar index = 0; index < DEPTH; index++) begin : g_slot
        always_ff @(posedge clk) begin
            if (write_open && write_ptr == index) begin
                slot[index] <= write_data[0];
            end else if (write_open && second_ptr == index) begin
                slot[index] <= write_data[1];
            end
        end
    end

    // OUTPUT REGISTER
    // out_ready selects between two values prepared ahead of it, because it
    // arrives late in the cycle. The data returns to 0 once a beat is taken,
    // so an idle port shows its clamp value.
    assign advance   = out_ready | ~out_valid;
    assign head_data = (level != '0) ? slot[read_ptr] : '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_data  <= '0;
        end else if (advance) begin
            out_valid <= level != '0;
            out_data  <= head_data;
        end
    end

endmodule
