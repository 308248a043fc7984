// Single-port SRAM wrapper with its own clock gate and the BIST mux.
module bop_sram_sp #(
    parameter int WORDS = 256,
    parameter int BITS  = 128,
    parameter int ABITS = $clog2(WORDS)
) (
    input  logic             clk,          // root or group clock
    input  logic             gate_open,    // core reset forces the gate open
    input  logic             scan_mode,

    // FUNCTIONAL PORT
    input  logic             ce,
    input  logic             we,
    input  logic [ABITS-1:0] addr,
    input  logic [BITS-1:0]  wdata,
    output logic [BITS-1:0]  rdata,        // valid in the cycle after a read

    // BIST PORT
    input  logic             bist_sel,
    input  logic             bist_ce,
    input  logic             bist_we,
    input  logic [ABITS-1:0] bist_addr,
    input  logic [1:0]       bist_wpat,    // even and odd column values
    input  logic             bist_check,   // compare rdata in this cycle
    input  logic [1:0]       bist_epat,
    output logic             bist_fail
);

    logic             ram_clk;
    logic             ram_ce;
    logic             ram_we;
    logic [ABITS-1:0] ram_addr;
    logic [BITS-1:0]  ram_wdata;
    logic [BITS-1:0]  bist_wdata;
    logic [BITS-1:0]  bist_expect;

    // PATTERN EXPANSION
    for (genvar column = 0; column < BITS; column++) begin : g_pattern
        assign bist_wdata[column]  = bist_wpat[column % 2];
        assign bist_expect[column] = bist_epat[column % 2];
    end

    // TEST MUX
    assign ram_ce    = bist_sel ? bist_ce   : ce;
    assign ram_we    = bist_sel ? bist_we   : we;
    assign ram_addr  = bist_sel ? bist_addr : addr;
    assign ram_wdata = bist_sel ? bist_wdata : wdata;

    assign bist_fail = bist_check && (rdata != bist_expect);

    // CLOCK GATE
    bop_clock_gate u_gate (
        .clk         (clk),
        .enable      (ram_ce | gate_open),
        .test_enable (scan_mode),
        .gated_clk   (ram_clk)
    );

    // MACRO
    if (WORDS == 256 && BITS == 128) begin : g_256x128
        fakeram_256x128 u_ram (
            .clk     (ram_clk),
            .ce_in   (ram_ce),
            .we_in   (ram_we),
            .addr_in (ram_addr),
            .wd_in   (ram_wdata),
            .rd_out  (rdata)
        );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
        fakeram_256x64 u_ram (
            .clk     (ram_clk),
            .ce_in   (ram_ce),
            .we_in   (ram_we),
            .addr_in (ram_addr),
            .wd_in   (ram_wdata),
            .rd_out  (rdata)
        );
    end else if (WORDS == 256 && BITS == 32) begin : g_256x32
        fakeram7_256x32 u_ram (
            .clk     (ram_clk),
            .ce_in   (ram_ce),
            .we_in   (ram_we),
            .addr_in (ram_addr),
            .wd_in   (ram_wdata),
            .rd_out  (rdata)
        );
    end else begin : g_unsupported
        initial $fatal(1, "bop_sram_sp: no macro of %0d x %0d", WORDS, BITS);
    end

endmodule
