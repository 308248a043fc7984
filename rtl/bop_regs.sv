// Register shell on reg_clk: register port, configuration, BIST control and core status.
module bop_regs #(
    parameter int LANES = 4
) (
    input  logic             reg_clk,
    input  logic             rst,

    // REGISTER PORT
    input  logic             reg_req,
    input  logic             reg_we,
    input  logic [7:0]       reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    // POWER STATE
    input  logic             core_on,

    // TO THE CORE
    output logic [LANES-1:0] cfg_lane_enable,
    output logic             cfg_stable,
    output logic             bist_start_toggle,

    // STATUS SNAPSHOTS (clamped)
    input  logic             stat_req,
    input  logic [31:0]      stat_data,
    output logic             stat_ack
);

    localparam logic [7:0] ADDR_ID          = 8'h00;
    localparam logic [7:0] ADDR_CONFIG      = 8'h01;
    localparam logic [7:0] ADDR_STATUS      = 8'h02;
    localparam logic [7:0] ADDR_ERROR       = 8'h03;
    localparam logic [7:0] ADDR_BIST_CTRL   = 8'h04;
    localparam logic [7:0] ADDR_BIST_RESULT = 8'h05;

    localparam logic [3:0] CODE_NONE    = 4'h0;
    localparam logic [3:0] CODE_BUSY    = 4'h1;
    localparam logic [3:0] CODE_ABORTED = 4'h3;
    localparam logic [3:0] CODE_REFUSED = 4'hC;

    localparam logic [7:0] LANES_FIELD = 8'(LANES);

    logic             config_write;
    logic             access;
    logic             write;
    logic [31:0]      read_value;
    logic [LANES-1:0] config_value;
    logic [2:0]       config_step;
    logic             config_pending;
    logic             status_idle;
    logic             status_tables;
    logic             status_running;
    logic [3:0]       error;
    logic [3:0]       error_set;
    logic [3:0]       error_clear;
    logic [3:0]       bist_code;
    logic [11:0]      bist_mask;
    logic             bist_start;
    logic             bist_refuse;
    logic             stat_req_sync;
    logic [23:0]      held;
    logic             held_valid;
    logic [2:0]       apply_delay;
    logic             capture;
    logic             apply;
    logic             apply_result;
    logic             apply_refused;
    logic             core_abort;

    // ACCESS
    // A second CONFIG write waits until the first update has reached the core.
    assign config_write = reg_we && (reg_addr == ADDR_CONFIG);
    assign access       = reg_req && !reg_ack && !(config_write && config_pending);
    assign write        = access && reg_we;

    always_comb begin
        case (reg_addr)
            ADDR_ID:          read_value = {16'hB0E0, LANES_FIELD, 8'h01};
            ADDR_CONFIG:      read_value = 32'(config_value);
            ADDR_STATUS:      read_value = {27'd0,
                                            config_pending,
                                            core_on && status_running,
                                            core_on && status_tables,
                                            !core_on || status_idle,
                                            core_on};
            ADDR_ERROR:       read_value = {28'd0, error};
            ADDR_BIST_RESULT: read_value = {4'd0, bist_mask, 12'd0, bist_code};
            default:          read_value = 32'd0;
        endcase
    end

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            reg_ack   <= access;
            reg_rdata <= (access && !reg_we) ? read_value : 32'd0;
        end
    end

    // CONFIG UPDATE
    // The core copies cfg_lane_enable while its synchronized cfg_stable is high. The value
    // changes two cycles after cfg_stable falls, cfg_stable rises two cycles later, and the
    // update counts as done two cycles after that.
    assign config_pending = (config_step != 3'd0);

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            config_value    <= '1;
            cfg_lane_enable <= '1;
            cfg_stable      <= 1'b1;
            config_step     <= 3'd0;
        end else begin
            if (write && (reg_addr == ADDR_CONFIG)) begin
                config_value <= reg_wdata[LANES-1:0];
                cfg_stable   <= 1'b0;
                config_step  <= 3'd1;
            end else if (config_step == 3'd6) begin
                config_step <= 3'd0;
            end else if (config_pending) begin
                config_step <= config_step + 3'd1;
            end

            if (config_step == 3'd2) begin
                cfg_lane_enable <= config_value;
            end

            if (config_step == 3'd4) begin
                cfg_stable <= 1'b1;
            end
        end
    end

    // BIST START
    // Refused here while the core is off or a start is still open.
    assign bist_start  = write && (reg_addr == ADDR_BIST_CTRL) && reg_wdata[0]
                         && core_on && (bist_code != CODE_BUSY);
    assign bist_refuse = write && (reg_addr == ADDR_BIST_CTRL) && reg_wdata[0]
                         && (!core_on || (bist_code == CODE_BUSY));

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            bist_start_toggle <= 1'b0;
        end else if (bist_start) begin
            bist_start_toggle <= !bist_start_toggle;
        end
    end

    // STATUS SNAPSHOT HANDSHAKE
    // A capture is applied three cycles later, and dropped if core_on has fallen by then.
    // A core reset or isolation that ends the transfer reaches core_on through its own
    // synchronizer at most two cycles after it reaches stat_req.
    bop_sync #(.WIDTH(1)) u_stat_req_sync (
        .clk (reg_clk),
        .d   (stat_req),
        .q   (stat_req_sync)
    );

    assign capture = stat_req_sync && !stat_ack && !held_valid && core_on;
    assign apply   = apply_delay[2] && held_valid && core_on;

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            stat_ack    <= 1'b0;
            held_valid  <= 1'b0;
            apply_delay <= 3'd0;
        end else begin
            if (capture) begin
                stat_ack <= 1'b1;
            end else if (!stat_req_sync) begin
                stat_ack <= 1'b0;
            end

            apply_delay <= {apply_delay[1:0], capture};

            if (capture) begin
                held_valid <= 1'b1;
            end else if (!core_on || apply_delay[2]) begin
                held_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            held <= 24'd0;
        end else if (capture) begin
            held <= stat_data[23:0];
        end
    end

    // CORE STATUS
    always_ff @(posedge reg_clk) begin
        if (rst || !core_on) begin
            status_idle    <= 1'b1;
            status_tables  <= 1'b0;
            status_running <= 1'b0;
        end else if (apply) begin
            status_idle    <= held[0];
            status_tables  <= held[1];
            status_running <= held[2];
        end
    end

    // BIST RESULT
    // Only an open start takes a result. A core that goes off with a start open has
    // dropped it, so the shell reports the abort itself.
    assign apply_result  = apply && held[6] && (bist_code == CODE_BUSY);
    assign apply_refused = apply && held[4] && (bist_code == CODE_BUSY);
    assign core_abort    = !core_on && (bist_code == CODE_BUSY);

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            bist_code <= CODE_NONE;
            bist_mask <= 12'd0;
        end else if (bist_start) begin
            bist_code <= CODE_BUSY;
            bist_mask <= 12'd0;
        end else if (core_abort) begin
            bist_code <= CODE_ABORTED;
        end else if (apply_result) begin
            bist_code <= held[11:8];
            bist_mask <= held[23:12];
        end else if (apply_refused) begin
            bist_code <= CODE_REFUSED;
        end
    end

    // ERROR
    // Bits: 0 no_tables, 1 bist_refused, 2 bist_aborted, 3 frame_cut. A set wins over a clear.
    assign error_set[0] = apply && held[3];
    assign error_set[1] = bist_refuse || apply_refused;
    assign error_set[2] = core_abort || (apply_result && (held[11:8] == CODE_ABORTED));
    assign error_set[3] = apply && held[5];

    assign error_clear = (write && (reg_addr == ADDR_ERROR)) ? reg_wdata[3:0] : 4'd0;

    always_ff @(posedge reg_clk) begin
        if (rst) begin
            error <= 4'd0;
        end else begin
            error <= (error & ~error_clear) | error_set;
        end
    end

endmodule
