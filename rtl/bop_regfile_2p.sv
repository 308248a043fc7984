// Two-port register file wrapper with its own clock gate and the BIST mux.
module bop_regfile_2p #(
    parameter int WORDS = 64,
    parameter int BITS  = 64,
    parameter int ABITS = $clog2(WORDS)
) (
    input  logic             clk,
    input  logic             gate_open,
    input  logic             scan_mode,

    // FUNCTIONAL PORTS
    input  logic             we,
    input  logic [ABITS-1:0] waddr,
    input  logic [BITS-1:0]  wdata,
    input  logic [BITS-1:0]  wmask,
    input  logic             re,
    input  logic [ABITS-1:0] raddr,
    output logic [BITS-1:0]  rdata,        // valid in the cycle after a read

    // BIST PORT
    input  logic             bist_sel,
    input  logic             bist_we,
    input  logic             bist_re,
    input  logic [ABITS-1:0] bist_addr,
    input  logic [1:0]       bist_wpat,
    input  logic             bist_check,
    input  logic [1:0]       bist_epat,
    output logic             bist_fail
);

    logic             ram_clk;
    logic             ram_we;
    logic             ram_re;
    logic [ABITS-1:0] ram_waddr;
    logic [ABITS-1:0] ram_raddr;
    logic [BITS-1:0]  ram_wdata;
    logic [BITS-1:0]  ram_wmask;
    logic [BITS-1:0]  bist_wdata;
    logic [BITS-1:0]  bist_expect;

    // PATTERN EXPANSION
    for (genvar column = 0; column < BITS; column++) begin : g_pattern
        assign bist_wdata[column]  = bist_wpat[column % 2];
        assign bist_expect[column] = bist_epat[column % 2];
    end

    // TEST MUX
    assign ram_we    = bist_sel ? bist_we    : we;
    assign ram_re    = bist_sel ? bist_re    : re;
    assign ram_waddr = bist_sel ? bist_addr  : waddr;
    assign ram_raddr = bist_sel ? bist_addr  : raddr;
    assign ram_wdata = bist_sel ? bist_wdata : wdata;
    assign ram_wmask = bist_sel ? '1         : wmask;

    assign bist_fail = bist_check && (rdata != bist_expect);

    // CLOCK GATE
    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (ram_we | ram_re | gate_open),
        .test_enable (scan_mode),
        .gated_clk   (ram_clk)
    );

    // MACRO
    if (WORDS == 64 && BITS == 64) begin : g_64x64
        fakeregfile_64x64 u_ram (
            .wclk      (ram_clk),
            .wen_in    (ram_we),
            .waddr_in  (ram_waddr),
            .wdata_in  (ram_wdata),
            .wmask_in  (ram_wmask),
            .rclk      (ram_clk),
            .ren_in    (ram_re),
            .raddr_in  (ram_raddr),
            .rdata_out (rdata)
        );
    end else begin : g_unsupported
        initial $fatal(1, "bop_regfile_2p: no macro of %0d x %0d", WORDS, BITS);
    end

endmodule
