// Cost window of the last 128 costs, one register file per lane.
module bop_window #(
    parameter int LANES = 4
) (
    input  logic                   clk,             // root, for the macro gates
    input  logic                   group_clk,
    input  logic                   rst,
    input  logic                   scan_mode,

    // COST WRITE
    input  logic                   cost_valid,
    input  logic [6:0]             cost_pos,
    input  logic [23:0]            cost,

    // LANE READS
    input  logic [LANES-1:0]       read_enable,
    input  logic [LANES-1:0][5:0]  read_addr,
    input  logic [LANES-1:0]       read_slot,
    output logic [LANES-1:0][23:0] read_cost,       // two cycles after the read request

    // BIST
    input  logic                   bist_sel,
    input  logic                   bist_ce_64,
    input  logic                   bist_we,
    input  logic [5:0]             bist_addr,
    input  logic [1:0]             bist_wpat,
    input  logic                   bist_check_64,
    input  logic [1:0]             bist_epat,
    output logic [LANES-1:0]       bist_fail
);

    // WRITE STAGE
    // A lane reads the window only for lengths of 11 and more. The word written at the same edge
    // holds the cost six positions on, which is never the word being read.
    logic        write_enable;
    logic [5:0]  write_addr;
    logic        write_slot;
    logic [23:0] write_cost;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    always_ff @(posedge group_clk) begin
        if (rst) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= cost_valid;
        end
    end

    always_ff @(posedge group_clk) begin
        write_addr <= cost_pos[6:1];
        write_slot <= cost_pos[0];
        write_cost <= cost;
    end

    assign write_data = {8'd0, write_cost, 8'd0, write_cost};
    assign write_mask = write_slot ? {8'd0, 24'hFFFFFF, 32'd0} : {40'd0, 24'hFFFFFF};

    // MACROS
    logic [LANES-1:0][63:0] read_data;
    logic                   bist_write;
    logic                   bist_read;

    assign bist_write = bist_ce_64 & bist_we;
    assign bist_read  = bist_ce_64 & ~bist_we;

    bop_regfile_2p #(
        .WORDS (64),
        .BITS  (64)
    ) u_macro [LANES-1:0] (
        .clk        (clk),
        .gate_open  (rst),
        .scan_mode  (scan_mode),
        .we         (write_enable),
        .waddr      (write_addr),
        .wdata      (write_data),
        .wmask      (write_mask),
        .re         (read_enable),
        .raddr      (read_addr),
        .rdata      (read_data),
        .bist_sel   (bist_sel),
        .bist_we    (bist_write),
        .bist_re    (bist_read),
        .bist_addr  (bist_addr),
        .bist_wpat  (bist_wpat),
        .bist_check (bist_check_64),
        .bist_epat  (bist_epat),
        .bist_fail  (bist_fail)
    );

    // SLOT SELECT
    logic [LANES-1:0] slot_q;

    always_ff @(posedge group_clk) begin
        slot_q <= read_slot;
    end

    always_ff @(posedge group_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            read_cost[lane] <= slot_q[lane] ? read_data[lane][55:32] : read_data[lane][23:0];
        end
    end

endmodule
