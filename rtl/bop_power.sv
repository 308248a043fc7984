// Power-state handshake between the power controller and the switched core.
module bop_power (
    input  logic reg_clk,
    input  logic reg_rst_n,
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,

    // POWER CONTROLLER
    input  logic pwr_req,
    output logic pwr_ack,
    output logic pwr_idle,

    // REGISTER SHELL
    output logic reg_rst,      // synchronous engine reset on reg_clk
    output logic core_on,

    // CORE AND CLAMPS
    output logic iso,
    output logic core_rst,
    output logic drain_req,
    input  logic drained,      // clamped
    input  logic core_idle     // clamped to 1
);

    logic       reg_rst_n_sync;
    logic       run;
    logic       commit;
    logic       active;
    logic       core_up;
    logic [2:0] report_sync;
    logic       active_sync;
    logic       core_up_sync;
    logic       core_idle_sync;

    // ENGINE RESET
    bop_sync #(.WIDTH(1)) u_reg_rst_sync (
        .clk (reg_clk),
        .d   (reg_rst_n),
        .q   (reg_rst_n_sync)
    );

    // Scan mode takes the reset from its input, so test patterns control it directly.
    assign reg_rst = scan_mode ? !reg_rst_n : !reg_rst_n_sync;

    // CORE CLOCK PART
    bop_power_clk u_power_clk (
        .clk       (clk),
        .rst_n     (rst_n),
        .reg_rst_n (reg_rst_n),
        .scan_mode (scan_mode),
        .run       (run),
        .commit    (commit),
        .drained   (drained),
        .iso       (iso),
        .core_rst  (core_rst),
        .drain_req (drain_req),
        .active    (active),
        .core_up   (core_up)
    );

    bop_sync #(.WIDTH(3)) u_report_sync (
        .clk (reg_clk),
        .d   ({core_idle, core_up, active}),
        .q   (report_sync)
    );

    assign active_sync    = report_sync[0];
    assign core_up_sync   = report_sync[1];
    assign core_idle_sync = report_sync[2];

    // HANDSHAKE
    // The state is {run, pwr_ack}: off 00, power-up 10, on 11, power-down 01.
    // pwr_ack rises at the edge that commits the clamp release, so pwr_ack low always means
    // the clamps are on, even where pwr_req falls during a power-up.
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            run     <= 1'b0;
            commit  <= 1'b0;
            pwr_ack <= 1'b0;
        end else begin
            case ({run, pwr_ack})
                2'b00: begin
                    if (pwr_req && !active_sync) begin
                        run <= 1'b1;
                    end
                end
                2'b10: begin
                    if (!pwr_req) begin
                        run <= 1'b0;
                    end else if (core_up_sync && active_sync) begin
                        commit  <= 1'b1;
                        pwr_ack <= 1'b1;
                    end
                end
                2'b11: begin
                    if (!pwr_req) begin
                        run    <= 1'b0;
                        commit <= 1'b0;
                    end
                end
                default: begin
                    if (!active_sync) begin
                        pwr_ack <= 1'b0;
                    end
                end
            endcase
        end
    end

    // STATUS
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            core_on  <= 1'b0;
            pwr_idle <= 1'b1;
        end else begin
            core_on  <= pwr_ack && core_up_sync;
            pwr_idle <= core_idle_sync;
        end
    end

endmodule
