`timescale 1ns/1ps

module bop_gates_tb;
  import bop_tb_pkg::*;

  // PORTS

  logic         clk        = 1'b0;
  logic         rst_n      = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         reg_rst_n  = 1'b0;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic [127:0] cand_data  = '0;
  logic         cand_table = 1'b0;
  logic         cand_last  = 1'b0;
  logic         seq_valid;
  logic         seq_ready  = 1'b0;
  logic [63:0]  seq_data;
  logic         seq_last;
  logic         reg_req    = 1'b0;
  logic         reg_we     = 1'b0;
  logic [7:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         pwr_req    = 1'b0;
  logic         pwr_ack;
  logic         pwr_idle;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [9:0]   scan_in    = '0;
  logic [9:0]   scan_out;

  bop_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cand_valid (cand_valid),
    .cand_ready (cand_ready),
    .cand_data  (cand_data),
    .cand_table (cand_table),
    .cand_last  (cand_last),
    .seq_valid  (seq_valid),
    .seq_ready  (seq_ready),
    .seq_data   (seq_data),
    .seq_last   (seq_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .pwr_req    (pwr_req),
    .pwr_ack    (pwr_ack),
    .pwr_idle   (pwr_idle),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER MAP

  localparam bit [7:0] ADDR_ID          = 8'h00;
  localparam bit [7:0] ADDR_CONFIG      = 8'h01;
  localparam bit [7:0] ADDR_STATUS      = 8'h02;
  localparam bit [7:0] ADDR_ERROR       = 8'h03;
  localparam bit [7:0] ADDR_BIST_CTRL   = 8'h04;
  localparam bit [7:0] ADDR_BIST_RESULT = 8'h05;

  localparam bit [31:0] ID_VALUE = {16'hB0E0, 8'(LANES), 8'h02};

  localparam bit [3:0] BIST_RUNNING = 4'h1;
  localparam bit [3:0] BIST_PASS    = 4'hA;
  localparam bit [3:0] BIST_ABORTED = 4'h3;
  localparam bit [3:0] BIST_REFUSED = 4'hC;

  localparam int STATUS_CORE_ON = 0;
  localparam int STATUS_TABLES  = 2;
  localparam int STATUS_BIST    = 3;
  localparam int STATUS_PENDING = 4;

  localparam bit [31:0] ERROR_ALL = 32'h3F;

  localparam int ERROR_LIMIT       = 16;    // reg_clk cycles from an event to ERROR
  localparam int CORE_RESET_CYCLES = 32;
  localparam int POWER_UP_CYCLES   = 40;
  localparam int BIST_LIMIT_CYCLES = 4000;
  localparam int CONFIG_LIMIT      = 12;
  localparam int WINDOW_COSTS      = 128;
  localparam int WINDOW_MASK_BIT   = 7;     // fail mask bit of the cost window of lane 0

  localparam int KIND_MIXED   = 0;
  localparam int KIND_FULL    = 1;
  localparam int KIND_SHORT   = 2;
  localparam int KIND_LITERAL = 3;
  localparam int KIND_LONG    = 4;

  localparam int SINK_READY   = 0;
  localparam int SINK_RANDOM  = 1;
  localparam int SINK_BURSTS  = 2;
  localparam int SINK_PATTERN = 3;

  // Where a window read falls, as the length after truncation and the window's 128 entries see it
  localparam int READ_INSIDE    = 0;
  localparam int READ_CROSSING  = 1;
  localparam int READ_BOUNDARY  = 2;
  localparam int READ_END       = 3;
  localparam int READ_TRUNCATED = 4;
  localparam int READ_KINDS     = 5;

  // RUN SETTINGS

  string     test_name;
  int        seed          = 1;
  real       period_ns     = 1.0;
  real       reg_period_ns = 5.0;
  real       watchdog_ns   = 0.0;

  bop_model  model;
  bop_prices prices;
  bop_random rng;
  bop_random source_rng;
  bop_random sink_rng;

  longint cycle     = 0;
  longint reg_cycle = 0;
  int     errors    = 0;

  // Simulators evaluate the operands of a concatenation and the arguments of a call in different
  // orders, so each draw is made in a statement of its own to keep the stimulus the same in all.
  function automatic bit [127:0] wide_draw(bop_random source);
    bit [63:0] high;
    bit [63:0] low;
    high = source.next();
    low  = source.next();
    return {high, low};
  endfunction

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts 0.71 ns late, so that none of its edges meets a core clock edge
  // at a period of 1.0 or 1.25 ns.
  initial begin
    #(0.71);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge reg_clk) reg_cycle <= reg_cycle + 1;

  // PORT DIGEST

  // 64-bit FNV-1a over every output, sampled just before each rising edge of its clock.
  localparam bit [63:0] FNV_OFFSET = 64'hCBF2_9CE4_8422_2325;
  localparam bit [63:0] FNV_PRIME  = 64'h0000_0100_0000_01B3;

  bit [63:0]  digest             = FNV_OFFSET;
  bit         digest_armed       = 1'b0;
  bit         digest_clk_on      = 1'b0;
  bit         digest_reg_on      = 1'b0;
  longint     digest_clk_samples = 0;
  longint     digest_reg_samples = 0;
  bit [127:0] clk_outputs_low;
  bit [127:0] reg_outputs_low;
  bit         clk_outputs_seen   = 1'b0;
  bit         reg_outputs_seen   = 1'b0;

  function automatic void digest_add(bit [7:0] tag, bit [127:0] word);
    digest = (digest ^ 64'(tag)) * FNV_PRIME;
    for (int i = 0; i < 16; i++) digest = (digest ^ 64'(word[8 * i +: 8])) * FNV_PRIME;
  endfunction

  function automatic bit [127:0] clk_outputs();
    return {52'h0, scan_out[9], scan_out[7:0], seq_last, seq_valid, cand_ready, seq_data};
  endfunction

  function automatic bit [127:0] reg_outputs();
    return {60'h0, scan_out[8], pwr_idle, pwr_ack, reg_ack, reg_rdata, 32'h0};
  endfunction

  // The value at the falling edge must be the one sampled at the next rising edge. Otherwise an
  // output moved within the cycle and the digest would depend on event order.
  always @(posedge clk) begin
    if (!digest_clk_on && digest_armed && rst_n && reg_rst_n) digest_clk_on = 1'b1;
    if (digest_clk_on) begin
      if (clk_outputs_seen && clk_outputs() != clk_outputs_low) begin
        fail($sformatf("core clock outputs changed between the falling and the rising edge: %032h to %032h",
                       clk_outputs_low, clk_outputs()));
      end
      digest_add(8'h43, clk_outputs());
      digest_clk_samples++;
    end
  end

  always @(negedge clk) begin
    clk_outputs_low  = clk_outputs();
    clk_outputs_seen = digest_clk_on;
  end

  always @(posedge reg_clk) begin
    if (!digest_reg_on && digest_armed && rst_n && reg_rst_n) digest_reg_on = 1'b1;
    if (digest_reg_on) begin
      if (reg_outputs_seen && reg_outputs() != reg_outputs_low) begin
        fail($sformatf("register clock outputs changed between the falling and the rising edge: %032h to %032h",
                       reg_outputs_low, reg_outputs()));
      end
      digest_add(8'h52, reg_outputs());
      digest_reg_samples++;
    end
  end

  always @(negedge reg_clk) begin
    reg_outputs_low  = reg_outputs();
    reg_outputs_seen = digest_reg_on;
  end

  // REPORTING

  bit stopping = 1'b0;

  function automatic void print_digest();
    $display("PORT SAMPLES clk %0d reg_clk %0d", digest_clk_samples, digest_reg_samples);
    $display("PORT DIGEST %016h", digest);
  endfunction

  function automatic void fail(string message);
    if (stopping) return;
    errors++;
    $display("BENCH FAIL at %0t ps, clk cycle %0d: %s", $time, cycle, message);
    if (errors >= 30) begin
      stopping = 1'b1;
      print_digest();
      $display("BENCH FAIL stopped after %0d errors in test %s", errors, test_name);
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    if (!stopping) $display("[%0t ps, clk cycle %0d] %s", $time, cycle, message);
  endfunction

  // The run ends at a falling clk edge, where no digest sample is taken.
  task automatic finish_run();
    if (stopping) return;
    @(negedge clk);
    foreach (model.faults[i]) fail({"bench stimulus fault: ", model.faults[i]});
    note($sformatf("records taken %0d, discarded %0d, table beats %0d (%0d out of range, %0d closing a segment), segments %0d, frames %0d, literals %0d, matches %0d",
                   model.records_taken, model.records_discarded, model.table_beats, model.bad_entries, model.table_cuts,
                   model.segments, model.frames, model.literals_chosen, model.matches_chosen));
    stopping = 1'b1;
    print_digest();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish(0);
  endtask

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // MONITOR STATE

  bit     monitors_on        = 1'b0;
  bit     reg_reset_active   = 1'b1;
  bit     engine_off         = 1'b1;
  bit     power_down_asked   = 1'b0;
  longint powerup_ref_cycle  = 0;
  longint pwr_req_low_cycles = 0;
  longint core_reset_cycles  = 0;
  longint reg_reset_cycles   = 0;
  longint off_reg_cycles     = 0;

  always @(posedge clk) begin
    pwr_req_low_cycles <= pwr_req ? 0 : pwr_req_low_cycles + 1;
    core_reset_cycles  <= rst_n ? 0 : core_reset_cycles + 1;
  end

  // SCOREBOARD

  seq_beat_t actual[$];
  int        beats_received = 0;

  function automatic void sb_match();
    while (actual.size() > 0 && model.expected.size() > 0) begin
      seq_beat_t got;
      seq_beat_t want;
      got  = actual.pop_front();
      want = model.expected.pop_front();
      if (got.data != want.data || got.last != want.last) begin
        fail($sformatf("beat %0d of segment %0d, taken at cycle %0d: expected %s, got %s", want.index, want.segment,
                       got.cycle, describe_beat(want.data, want.last), describe_beat(got.data, got.last)));
      end
    end
  endfunction

  function automatic void sb_actual(bit [63:0] data, bit last);
    seq_beat_t got;
    got.data        = data;
    got.last        = last;
    got.cycle       = cycle;
    got.segment     = -1;
    got.index       = beats_received;
    got.segment_end = 1'b0;
    actual.push_back(got);
    beats_received++;
    sb_match();
  endfunction

  // Beats still expected at a reset are lost with it. A beat that no closed segment explains is a fault.
  function automatic void sb_core_reset();
    sb_match();
    if (actual.size() > 0) begin
      fail($sformatf("%0d sequence beats came out that no closed segment explains, first %s", actual.size(),
                     describe_beat(actual[0].data, actual[0].last)));
    end
    actual.delete();
    model.expected.delete();
    model.reset_core();
  endfunction

  function automatic void sb_power_off();
    int segments_before;
    segments_before = model.segments;
    model.power_off();
    cover_closed(segments_before);
    sb_match();
    if (model.expected.size() > 0) begin
      fail($sformatf("pwr_ack fell with %0d beats of taken records not sent, next %s of segment %0d",
                     model.expected.size(), describe_beat(model.expected[0].data, model.expected[0].last),
                     model.expected[0].segment));
    end
    if (actual.size() > 0) fail($sformatf("%0d sequence beats came out that no segment explains before pwr_ack fell", actual.size()));
    actual.delete();
    model.expected.delete();
  endfunction

  // WINDOW READ COVERAGE

  int window_reads[LANES][128][READ_KINDS];

  function automatic void cover_segment(bit [127:0] records[$], bit [LANES-1:0] lanes);
    int count;
    count = records.size();
    foreach (records[i]) begin
      for (int k = 0; k < LANES; k++) begin
        int length;
        int kind;
        length = slot_length(records[i], k);
        if (!lanes[k] || length < 3) continue;
        if (length > count - i) begin
          if (count - i < 3) continue;
          kind = READ_TRUNCATED;
        end else if (length == count - i) begin
          kind = READ_END;
        end else if ((i + length) % WINDOW_COSTS == 0) begin
          kind = READ_BOUNDARY;
        end else if (i % WINDOW_COSTS + length > WINDOW_COSTS) begin
          kind = READ_CROSSING;
        end else begin
          kind = READ_INSIDE;
        end
        window_reads[k][length][kind]++;
      end
    end
  endfunction

  function automatic void cover_closed(int segments_before);
    for (int s = segments_before; s < model.segments; s++) begin
      if (model.history.exists(s)) cover_segment(model.history[s], model.history_lanes[s]);
    end
  endfunction

  // CANDIDATE SOURCE

  cand_beat_t source_queue[$];
  cand_beat_t pending;
  bit         pending_valid       = 1'b0;
  int         source_wait         = 0;
  bit         source_hold         = 1'b0;
  int         gap_percent         = 0;
  int         gap_max             = 1;
  bit         cand_valid_before   = 1'b0;
  int         transfers           = 0;
  int         record_transfers    = 0;
  int         table_transfers     = 0;
  longint     last_record_cycle   = -10;
  longint     last_table_cycle    = -10;
  int         tables_after_record = 0;   // table beats taken in the cycle after a record
  int         records_after_table = 0;   // records taken in the cycle after a table beat
  longint     first_record_after_table = -10;

  function automatic bit source_idle();
    return source_queue.size() == 0 && !pending_valid && !cand_valid;
  endfunction

  function automatic void cand_transfer(bit [127:0] data, bit is_table, bit last);
    int segments_before;
    if (is_table && last_record_cycle == cycle - 1) tables_after_record++;
    if (!is_table && last_table_cycle == cycle - 1) records_after_table++;
    if (!is_table && last_record_cycle < last_table_cycle) first_record_after_table = cycle;
    segments_before = model.segments;
    model.take(data, is_table, last);
    cover_closed(segments_before);
    sb_match();
    transfers++;
    if (is_table) begin
      table_transfers++;
      last_table_cycle = cycle;
    end else begin
      record_transfers++;
      last_record_cycle = cycle;
    end
  endfunction

  always @(posedge clk) begin
    bit taken;
    taken = cand_valid && cand_ready;

    if (monitors_on) begin
      if (cand_ready && !cand_valid_before) fail("cand_ready high although cand_valid was low in the cycle before");
      if (cand_ready && !pwr_ack && !reg_reset_active) fail("cand_ready high while pwr_ack is low");
      if (cand_ready && core_reset_cycles >= 6) fail("cand_ready high during the core reset");
      if (cand_ready && reg_reset_cycles >= 3) fail("cand_ready high during reg_rst_n");
      if (cand_ready && pwr_req_low_cycles >= 24) fail("cand_ready high after pwr_req fell");
    end
    cand_valid_before = cand_valid;

    if (taken) begin
      if (monitors_on) cand_transfer(cand_data, cand_table, cand_last);
      else fail("candidate beat taken before the first reset ended");
    end

    if (!cand_valid || taken) begin
      if (!pending_valid && !source_hold && source_queue.size() > 0) begin
        pending       = source_queue.pop_front();
        pending_valid = 1'b1;
        source_wait   = pending.gap;
        if (gap_percent > 0 && source_rng.chance(gap_percent)) source_wait += source_rng.range(1, gap_max);
      end
      if (pending_valid && source_wait == 0) begin
        cand_valid    <= 1'b1;
        cand_data     <= pending.data;
        cand_table    <= pending.table_beat;
        cand_last     <= pending.last;
        pending_valid = 1'b0;
      end else begin
        cand_valid <= 1'b0;
        cand_data  <= wide_draw(source_rng);
        cand_table <= 1'(source_rng.next());
        cand_last  <= 1'(source_rng.next());
        if (source_wait > 0) source_wait--;
      end
    end
  end

  // SEQUENCE SINK

  int        sink_mode      = SINK_READY;
  int        sink_percent   = 100;
  bit        sink_hold_low  = 1'b0;
  int        burst_left     = 0;
  bit        burst_ready    = 1'b1;
  int        burst_high_max = 120;
  int        burst_low_max  = 200;
  bit [31:0] sink_pattern   = 32'h1;
  int        sink_length    = 1;
  int        sink_phase     = 0;
  bit        hold_pending   = 1'b0;
  bit [63:0] hold_data;
  bit        hold_last;

  function automatic bit sink_next();
    bit ready;
    if (sink_hold_low) return 1'b0;
    case (sink_mode)
      SINK_RANDOM: return sink_rng.chance(sink_percent);
      SINK_BURSTS: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left  = burst_ready ? sink_rng.range(1, burst_high_max) : sink_rng.range(1, burst_low_max);
        end
        burst_left--;
        return burst_ready;
      end
      SINK_PATTERN: begin
        ready      = sink_pattern[sink_phase];
        sink_phase = (sink_phase + 1) % sink_length;
        return ready;
      end
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin
    if (monitors_on) begin
      if (hold_pending && rst_n && reg_rst_n) begin
        if (!seq_valid) begin
          fail($sformatf("seq_valid withdrawn before the beat %s was taken", describe_beat(hold_data, hold_last)));
        end else if (seq_data != hold_data || seq_last != hold_last) begin
          fail($sformatf("sequence beat changed from %s to %s while waiting for seq_ready",
                         describe_beat(hold_data, hold_last), describe_beat(seq_data, seq_last)));
        end
      end
      if (!pwr_ack && !reg_reset_active && (seq_valid || seq_data != 0 || seq_last)) begin
        fail($sformatf("sequence outputs not at their idle value while pwr_ack is low: valid %0d data %016h last %0d",
                       seq_valid, seq_data, seq_last));
      end
      if (seq_valid && core_reset_cycles >= 6) fail("seq_valid high during the core reset");
      if (seq_valid && seq_ready) sb_actual(seq_data, seq_last);
      hold_pending = seq_valid && !seq_ready;
      hold_data    = seq_data;
      hold_last    = seq_last;
    end
    seq_ready <= monitors_on ? sink_next() : 1'b0;
  end

  // REGISTER PORT AND POWER MONITOR

  bit reg_ack_before = 1'b0;
  bit reg_req_before = 1'b0;
  bit pwr_ack_before = 1'b0;
  bit write_access   = 1'b0;

  always @(posedge reg_clk) begin
    reg_reset_cycles <= reg_rst_n ? 0 : reg_reset_cycles + 1;
    if (monitors_on) begin
      if (reg_ack) begin
        if (reg_ack_before) fail("reg_ack high for more than one cycle");
        if (!reg_req_before) fail("reg_ack without a request");
        if (write_access && reg_rdata != 0) fail($sformatf("reg_rdata %08h on a write acknowledge", reg_rdata));
      end
      if (!reg_rst_n && reg_reset_cycles >= 4) begin
        if (reg_ack) fail("reg_ack high while reg_rst_n acts");
        if (pwr_ack) fail("pwr_ack high while reg_rst_n acts");
      end
      if (pwr_ack && !pwr_req) power_down_asked = 1'b1;
      if (pwr_ack_before && !pwr_ack) begin
        if (!reg_reset_active) begin
          if (!power_down_asked) fail("pwr_ack fell without a power-down request or reset");
          sb_power_off();
        end
        power_down_asked  = 1'b0;
        engine_off        = 1'b1;
        off_reg_cycles    = 0;
        powerup_ref_cycle = cycle;
      end
      if (!pwr_ack_before && pwr_ack) begin
        if (!pwr_req) fail("pwr_ack rose while pwr_req is low");
        if (cycle - powerup_ref_cycle < POWER_UP_CYCLES) begin
          fail($sformatf("pwr_ack rose %0d clk cycles after the power-up could start, under the %0d of core reset and wait",
                         cycle - powerup_ref_cycle, POWER_UP_CYCLES));
        end
        engine_off = 1'b0;
      end
      if (engine_off) begin
        off_reg_cycles++;
        if (off_reg_cycles >= 8 && !pwr_idle && !reg_reset_active) fail("pwr_idle low while the core is off");
      end
    end
    reg_ack_before = reg_ack;
    reg_req_before = reg_req;
    if (reg_req && !reg_ack) write_access = reg_we;
    pwr_ack_before = pwr_ack;
  end

  // REGISTER HOST

  // The host drives the port at the falling edge of reg_clk. A request marked keep holds
  // reg_req high into the next queued request.
  typedef struct {
    bit        write;
    bit [7:0]  address;
    bit [31:0] wdata;
    bit        keep;
  } reg_request_t;

  reg_request_t host_requests[$];
  bit [31:0]    host_rdata[int];
  int           host_issued  = 0;
  int           host_done    = 0;
  int           host_waited  = 0;
  int           host_latency = 0;
  bit           host_active  = 1'b0;
  bit           host_keep    = 1'b0;

  function automatic int host_queue(bit write, bit [7:0] address, bit [31:0] wdata, bit keep);
    reg_request_t request;
    request.write   = write;
    request.address = address;
    request.wdata   = wdata;
    request.keep    = keep;
    host_requests.push_back(request);
    host_issued++;
    return host_issued - 1;
  endfunction

  always @(negedge reg_clk) begin
    bit start_now;
    start_now = 1'b0;
    if (host_active) begin
      host_waited++;
      if (reg_ack) begin
        host_rdata[host_done] = reg_rdata;
        host_latency          = host_waited;
        host_done++;
        host_active           = 1'b0;
        start_now             = host_keep && host_requests.size() > 0;
        if (!start_now) reg_req = 1'b0;
      end else if (host_waited > 400) begin
        fail($sformatf("no reg_ack for %s of address %02h", reg_we ? "a write" : "a read", reg_addr));
        host_rdata[host_done] = 32'h0;
        host_done++;
        host_active = 1'b0;
        reg_req     = 1'b0;
      end
    end else if (host_requests.size() > 0) begin
      start_now = 1'b1;
    end
    if (start_now) begin
      reg_request_t request;
      request     = host_requests.pop_front();
      reg_req     = 1'b1;
      reg_we      = request.write;
      reg_addr    = request.address;
      reg_wdata   = request.wdata;
      host_keep   = request.keep;
      host_active = 1'b1;
      host_waited = 0;
    end
  end

  // TEST SEQUENCES

  // Every wait of a sequence ends at a falling clk edge, where neither the port processes nor the
  // engine act, so a sequence never races with them. Tasks live in a class so that each is
  // compiled once.
  class bop_gate_tests;

    int reg_latency = 0;

    // WAITS

    task cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    task reg_cycles(input int count);
      repeat (count) @(posedge reg_clk);
      @(negedge clk);
    endtask

    task settle();
      reg_cycles(ERROR_LIMIT);
    endtask

    // REGISTER ACCESS

    task reg_wait(input int request, output bit [31:0] rdata);
      wait (host_done > request);
      @(negedge clk);
      rdata       = host_rdata[request];
      reg_latency = host_latency;
      host_rdata.delete(request);
    endtask

    task reg_read(input bit [7:0] address, output bit [31:0] value);
      reg_wait(host_queue(1'b0, address, 32'h0, 1'b0), value);
    endtask

    task reg_write(input bit [7:0] address, input bit [31:0] value);
      bit [31:0] unused;
      reg_wait(host_queue(1'b1, address, value, 1'b0), unused);
    endtask

    task expect_reg(input bit [7:0] address, input bit [31:0] value, input string what, input bit [31:0] either = 0);
      bit [31:0] got;
      reg_read(address, got);
      if ((got & ~either) !== (value & ~either)) fail($sformatf("%s: register %02h read %08h, expected %08h", what, address, got, value));
    endtask

    function bit [31:0] model_error();
      return {26'h0, model.error_table_cut, model.error_bad_index, model.error_frame_cut, model.error_bist_aborted,
              model.error_bist_refused, model.error_no_tables};
    endfunction

    function bit [31:0] status_value(bit core_on, bit idle, bit tables, bit bist);
      return {28'h0, bist, tables, idle, core_on};
    endfunction

    task expect_status(input bit core_on, input bit idle, input bit tables, input bit bist, input string what);
      expect_reg(ADDR_STATUS, status_value(core_on, idle, tables, bist), {what, ", STATUS"});
    endtask

    task expect_error(input string what, input bit [31:0] either = 0);
      expect_reg(ADDR_ERROR, model_error(), {what, ", ERROR"}, either);
    endtask

    task clear_errors();
      reg_write(ADDR_ERROR, ERROR_ALL);
      model.error_no_tables    = 1'b0;
      model.error_bist_refused = 1'b0;
      model.error_bist_aborted = 1'b0;
      model.error_frame_cut    = 1'b0;
      model.error_bad_index    = 1'b0;
      model.error_table_cut    = 1'b0;
    endtask

    // No work held, every beat sent, STATUS and ERROR as the model has them
    task expect_quiet(input string what);
      settle();
      expect_status(1'b1, 1'b1, model.tables_loaded, 1'b0, what);
      expect_error(what);
      if (!pwr_idle) fail({what, ": pwr_idle low with no work held"});
      if (!pwr_ack) fail({what, ": pwr_ack low"});
    endtask

    task write_config(input bit [31:0] value);
      bit [31:0] status;
      longint    start;
      reg_write(ADDR_CONFIG, value);
      start = reg_cycle;
      do begin
        reg_read(ADDR_STATUS, status);
        if (reg_cycle - start > CONFIG_LIMIT + 2 * reg_latency + 2) begin
          fail($sformatf("config_pending still set %0d reg_clk cycles after a CONFIG write", reg_cycle - start));
          break;
        end
      end while (status[STATUS_PENDING]);
      model.lane_enable = value[LANES-1:0];
    endtask

    // RESETS AND POWER

    function int reg_reset_length();
      int length;
      length = int'($ceil(CORE_RESET_CYCLES * period_ns / reg_period_ns));
      return length < 8 ? 8 : length;
    endfunction

    task check_reset_outputs(input string what);
      if (reg_ack) fail({what, ": reg_ack high"});
      if (reg_rdata != 0) fail({what, ": reg_rdata not 0"});
      if (pwr_ack) fail({what, ": pwr_ack high"});
      if (!pwr_idle) fail({what, ": pwr_idle low"});
      if (cand_ready) fail({what, ": cand_ready high"});
      if (seq_valid || seq_data != 0 || seq_last) fail({what, ": sequence outputs not idle"});
    endtask

    // rst_n changes at a falling edge, so the engine sees it low at exactly `length` rising edges.
    task core_reset_start();
      @(negedge clk);
      rst_n = 1'b0;
    endtask

    task core_reset_end();
      rst_n = 1'b1;
      sb_core_reset();
    endtask

    task core_reset(input int length = CORE_RESET_CYCLES);
      core_reset_start();
      cycles(length);
      core_reset_end();
    endtask

    task engine_reset_start();
      @(negedge clk);
      reg_rst_n        = 1'b0;
      reg_reset_active = 1'b1;
    endtask

    task engine_reset_end();
      check_reset_outputs("end of reg_rst_n");
      reg_rst_n = 1'b1;
      sb_core_reset();
      model.reset_registers();
      powerup_ref_cycle = cycle;
      reg_cycles(1);
      reg_reset_active = 1'b0;
    endtask

    task engine_reset();
      engine_reset_start();
      reg_cycles(reg_reset_length());
      engine_reset_end();
    endtask

    task wait_power_on(input int limit = 400);
      int waited;
      waited = 0;
      while (!pwr_ack) begin
        reg_cycles(1);
        waited++;
        if (waited > limit) begin
          fail("pwr_ack did not rise");
          finish_run();
        end
      end
      reg_cycles(1);
    endtask

    task wait_power_off(input int limit = 20000);
      int waited;
      waited = 0;
      while (pwr_ack) begin
        reg_cycles(1);
        waited++;
        if (waited > limit) begin
          fail("pwr_ack did not fall after pwr_req fell");
          finish_run();
        end
      end
      reg_cycles(1);
    endtask

    task power_up();
      @(negedge clk);
      pwr_req           = 1'b1;
      powerup_ref_cycle = cycle;
      wait_power_on();
    endtask

    task power_down();
      @(negedge clk);
      pwr_req = 1'b0;
      wait_power_off();
    endtask

    // Both resets from time zero, held past their minimum with both clocks running
    task start_engine(input bit power);
      rst_n            = 1'b0;
      reg_rst_n        = 1'b0;
      reg_reset_active = 1'b1;
      pwr_req          = power;
      repeat (reg_reset_length() + 2) @(posedge reg_clk);
      @(negedge clk);
      check_reset_outputs("end of the first reset");
      digest_armed = 1'b1;
      reg_rst_n    = 1'b1;
      rst_n        = 1'b1;
      monitors_on  = 1'b1;
      powerup_ref_cycle = cycle;
      sb_core_reset();
      model.reset_registers();
      reg_cycles(1);
      reg_reset_active = 1'b0;
      if (power) wait_power_on();
    endtask

    // STIMULUS

    function bit [23:0] random_slot(int length);
      int offset;
      int hint;
      offset = rng.offset();
      hint   = rng.chance(70) ? 0 : rng.range(1, 3);
      return slot_field(length, offset, hint);
    endfunction

    function int kind_length(int kind);
      case (kind)
        KIND_FULL:    return rng.chance(80) ? rng.range(3, 18) : rng.range(19, 127);
        KIND_SHORT:   return rng.range(3, 10);
        KIND_LITERAL: return 0;
        KIND_LONG:    return rng.chance(80) ? rng.range(90, 127) : rng.range(0, 127);
        default: begin
          if (rng.chance(30)) return 0;
          if (rng.chance(12)) return rng.range(1, 2);
          if (rng.chance(70)) return rng.range(3, 18);
          return rng.range(19, 127);
        end
      endcase
    endfunction

    function bit [127:0] make_record(int kind);
      bit [127:0] record;
      record[7:0] = 8'(rng.next());
      for (int k = 0; k < SLOTS; k++) record[8 + 24 * k +: 24] = random_slot(kind_length(kind));
      return record;
    endfunction

    function int length_in_code(int code);
      if (code < 16) return code + 3;
      if (code == 16) return rng.range(19, 34);
      if (code == 17) return rng.range(35, 66);
      return rng.range(67, 127);
    endfunction

    function int offset_in_code(int code);
      int distance;
      distance = (1 << code) + rng.below(1 << code);
      if (distance > 32768) distance = 32768;
      return distance - 1;
    endfunction

    // A record that uses one table entry in most of its slots
    function bit [127:0] focus_record(int table_id, int index);
      bit [127:0] record;
      record = make_record(KIND_FULL);
      if (table_id == TABLE_LITERAL) begin
        if (rng.chance(60)) record[7:0] = 8'(index);
        return record;
      end
      for (int k = 0; k < SLOTS; k++) begin
        if (!rng.chance(60)) continue;
        case (table_id)
          TABLE_LENGTH: record[8 + 24 * k +: 7] = 7'(length_in_code(index));
          TABLE_OFFSET: begin
            record[8 + 24 * k + 7 +: 15]  = 15'(offset_in_code(index));
            record[8 + 24 * k + 22 +: 2] = 2'd0;
          end
          default: record[8 + 24 * k + 22 +: 2] = 2'(index);
        endcase
      end
      return record;
    endfunction

    // Lengths that end near a boundary of the 128-entry window or near the end of the segment
    function int near_length(int position, int count);
      int base;
      int length;
      base = WINDOW_COSTS - position % WINDOW_COSTS;
      if (count - position < base || rng.chance(30)) base = count - position;
      length = base + rng.range(-1, 1);
      if (length < 3 || length > 127) length = rng.range(3, 127);
      return length;
    endfunction

    function bit [127:0] window_record(int position, int count);
      bit [127:0] record;
      record[7:0] = 8'(rng.next());
      for (int k = 0; k < SLOTS; k++) begin
        int pick;
        int length;
        pick = rng.below(100);
        if (pick < 45) length = near_length(position, count);
        else if (pick < 92) length = rng.range(3, 127);
        else length = rng.range(0, 2);
        record[8 + 24 * k +: 24] = random_slot(length);
      end
      return record;
    endfunction

    function void queue_beat(bit [127:0] data, bit is_table, bit last, int gap = 0);
      cand_beat_t entry;
      entry.data       = data;
      entry.table_beat = is_table;
      entry.last       = last;
      entry.gap        = gap;
      source_queue.push_back(entry);
    endfunction

    function void queue_entry(int table_id, int index, int price, bit done, int gap = 0);
      bit [127:0] junk;
      bit         last;
      junk = wide_draw(rng);
      last = 1'(rng.next());
      queue_beat(table_beat(table_id, index, price, done, junk), 1'b1, last, gap);
    endfunction

    function void queue_frame(int count, int kind, bit last = 1'b1);
      for (int i = 0; i < count; i++) queue_beat(make_record(kind), 1'b0, last && i == count - 1);
    endfunction

    function void queue_focus_frame(int count, int table_id, int index, bit last = 1'b1);
      for (int i = 0; i < count; i++) queue_beat(focus_record(table_id, index), 1'b0, last && i == count - 1);
    endfunction

    // One segment of window records, numbered from `first` within a segment of `count`
    function void queue_window_records(int first, int number, int count, bit last);
      for (int i = first; i < first + number; i++) queue_beat(window_record(i, count), 1'b0, last && i == first + number - 1);
    endfunction

    // At offset p of each 128-record quarter of a full segment, the slot of lane k gets the length
    // 127 - p + shift. Shift 0 ends inside the quarter, 1 at its boundary (the segment end in the
    // last quarter) and 2 one past it (truncated in the last quarter). The shift turns with the
    // lane, the quarter and `plan`, so any three plans in a row give every lane every case.
    function bit [127:0] planned_record(int position, int plan);
      bit [127:0] record;
      record = window_record(position, SEGMENT_RECORDS);
      for (int k = 0; k < LANES; k++) begin
        int length;
        length = WINDOW_COSTS - 1 - position % WINDOW_COSTS + (position / WINDOW_COSTS + k + plan) % 3;
        if (length >= 3 && length <= 127) record[8 + 24 * k +: 7] = 7'(length);
      end
      return record;
    endfunction

    function void queue_planned_segment(int plan, bit last);
      for (int i = 0; i < SEGMENT_RECORDS; i++) queue_beat(planned_record(i, plan), 1'b0, last && i == SEGMENT_RECORDS - 1);
    endfunction

    // PRICE TABLES

    function int entry_price(bop_prices p, int table_id, int index);
      case (table_id)
        TABLE_LITERAL: return int'(p.literal[index]);
        TABLE_LENGTH:  return int'(p.length_code[index]);
        TABLE_OFFSET:  return int'(p.offset_code[index]);
        default:       return int'(p.repeat_code[index]);
      endcase
    endfunction

    function int model_price(int table_id, int index);
      case (table_id)
        TABLE_LITERAL: return int'(model.literal_price[index]);
        TABLE_LENGTH:  return int'(model.length_price[index]);
        TABLE_OFFSET:  return int'(model.offset_price[index]);
        default:       return int'(model.repeat_price[index]);
      endcase
    endfunction

    function int pick_index(int table_id);
      case (table_id)
        TABLE_LITERAL: return rng.below(256);
        TABLE_LENGTH:  return rng.below(LENGTH_CODES);
        TABLE_OFFSET:  return rng.below(OFFSET_CODES);
        default:       return rng.range(1, 3);
      endcase
    endfunction

    // A price for the entry at least 40 away from what the engine holds now and from the
    // last load, so that a lost write changes the parse.
    function int changed_price(int table_id, int index);
      int price;
      int now;
      int last_load;
      now    = model_price(table_id, index);
      last_load = entry_price(prices, table_id, index);
      do begin
        price = (table_id == TABLE_LITERAL) ? rng.range(40, 420) : rng.range(60, 700);
      end while ((price - now < 40 && now - price < 40) || (price - last_load < 40 && last_load - price < 40));
      case (table_id)
        TABLE_LITERAL: prices.literal[index]     = 16'(price);
        TABLE_LENGTH:  prices.length_code[index] = 12'(price);
        TABLE_OFFSET:  prices.offset_code[index] = 12'(price);
        default:       prices.repeat_code[index] = 12'(price);
      endcase
      return price;
    endfunction

    // New prices for every entry, with the named entry changed for sure
    function void new_prices(int style, int table_id = -1, int index = 0);
      bop_prices old;
      old = new();
      old.copy_from(prices);
      case (style % 3)
        0: prices.realistic(rng);
        1: prices.full_range(rng);
        default: prices.ties();
      endcase
      if (table_id >= 0) begin
        bop_prices keep;
        keep = prices;
        prices = old;
        void'(changed_price(table_id, index));
        case (table_id)
          TABLE_LITERAL: keep.literal[index]     = prices.literal[index];
          TABLE_LENGTH:  keep.length_code[index] = prices.length_code[index];
          TABLE_OFFSET:  keep.offset_code[index] = prices.offset_code[index];
          default:       keep.repeat_code[index] = prices.repeat_code[index];
        endcase
        prices = keep;
      end
    endfunction

    // A load of the current prices. The named entry goes first and is written only once.
    function void queue_load(int first_table = -1, int first_index = 0, bit shuffle = 1'b0, bit literal_only = 1'b0);
      bit [127:0] beats[$];
      bit [127:0] first;
      bit         have_first;
      have_first = 1'b0;
      for (int t = TABLE_LITERAL; t <= TABLE_REPEAT; t++) begin
        int low;
        int high;
        if (literal_only && t != TABLE_LITERAL) break;
        case (t)
          TABLE_LITERAL: begin low = 0; high = 255; end
          TABLE_LENGTH:  begin low = 0; high = LENGTH_CODES - 1; end
          TABLE_OFFSET:  begin low = 0; high = OFFSET_CODES - 1; end
          default:       begin low = 1; high = 3; end
        endcase
        for (int i = low; i <= high; i++) begin
          bit [127:0] beat;
          beat = table_beat(t, i, entry_price(prices, t, i), 1'b0, wide_draw(rng));
          if (t == first_table && i == first_index) begin
            first      = beat;
            have_first = 1'b1;
          end else begin
            beats.push_back(beat);
          end
        end
      end
      if (shuffle) begin
        for (int i = beats.size() - 1; i > 0; i--) begin
          int         j;
          bit [127:0] swap;
          j        = rng.below(i + 1);
          swap     = beats[i];
          beats[i] = beats[j];
          beats[j] = swap;
        end
      end
      if (have_first) beats.push_front(first);
      beats[beats.size() - 1][2] = 1'b1;
      foreach (beats[i]) queue_beat(beats[i], 1'b1, 1'(rng.next()));
    endfunction

    // TRAFFIC

    task wait_source(input int limit = 200000);
      int waited;
      waited = 0;
      while (!source_idle()) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("candidate source still holds %0d beats after %0d cycles", source_queue.size(), limit));
          finish_run();
        end
      end
    endtask

    task wait_queue_below(input int level);
      while (source_queue.size() > level) @(negedge clk);
    endtask

    task wait_records(input int count);
      while (record_transfers < count) @(negedge clk);
    endtask

    task wait_drain(input int limit = 60000);
      int waited;
      waited = 0;
      while (!(source_idle() && model.expected.size() == 0 && actual.size() == 0)) begin
        if (waited >= limit) begin
          if (model.expected.size() > 0) begin
            fail($sformatf("output stalled: %0d beats still expected after %0d cycles, next %s of segment %0d",
                           model.expected.size(), limit, describe_beat(model.expected[0].data, model.expected[0].last),
                           model.expected[0].segment));
          end else begin
            fail($sformatf("drain timed out: %0d unexplained beats, source holds %0d", actual.size(), source_queue.size()));
          end
          finish_run();
        end
        @(negedge clk);
        waited++;
      end
      cycles(64);
      if (actual.size() > 0) begin
        fail($sformatf("%0d sequence beats came out that no closed segment explains, first %s", actual.size(),
                       describe_beat(actual[0].data, actual[0].last)));
        actual.delete();
      end
    endtask

    task drain();
      wait_source();
      wait_drain();
    endtask

    task load_tables(input bit shuffle = 1'b0);
      queue_load(-1, 0, shuffle);
      wait_source();
      if (!model.tables_loaded) fail("bench: tables not loaded after a full load");
    endtask

    // Lets the beat on offer go, then keeps the rest of the source back.
    task pause_source();
      source_hold = 1'b1;
      while (cand_valid || pending_valid) @(negedge clk);
    endtask

    task stop_source();
      pause_source();
      source_queue.delete();
      source_hold = 1'b0;
    endtask

    // Waits for the next table beat to be taken and gives its cycle.
    task wait_table_beat(input int count_before, output longint taken_cycle, input int limit = 2000);
      int waited;
      waited = 0;
      while (table_transfers == count_before) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail("the table beat on offer was not taken");
          finish_run();
        end
      end
      taken_cycle = last_table_cycle;
    endtask

    // Frames that price most of their slots from one entry, after a load that wrote it first
    task check_entry(input int table_id, input int index, input string what);
      queue_focus_frame(rng.range(150, 400), table_id, index);
      queue_focus_frame(rng.range(20, 120), table_id, index);
      drain();
      expect_quiet(what);
    endtask

    function string table_name(int table_id);
      case (table_id)
        TABLE_LITERAL: return "literal";
        TABLE_LENGTH:  return "length code";
        TABLE_OFFSET:  return "offset code";
        default:       return "repeat";
      endcase
    endfunction

    // BIST

    longint last_running = 0;

    task bist_result(output bit [31:0] result, input int limit_cycles = BIST_LIMIT_CYCLES + 200);
      longint start;
      start = cycle;
      forever begin
        reg_read(ADDR_BIST_RESULT, result);
        if (result[3:0] != BIST_RUNNING) break;
        last_running = cycle;
        if (cycle - start > limit_cycles) begin
          fail($sformatf("BIST_RESULT still reads running %0d clk cycles after the start", cycle - start));
          break;
        end
      end
      if (result[31:23+LANES] != 0 || result[15:4] != 0) fail($sformatf("BIST_RESULT %08h has bits set outside code and mask", result));
    endtask

    task check_bist_pass(input bit [31:0] result, input string what);
      if (result[3:0] != BIST_PASS) fail($sformatf("%s: BIST_RESULT %08h, expected a pass", what, result));
      for (int k = 0; k < LANES; k++) begin
        if (result[16 + WINDOW_MASK_BIT + k]) fail($sformatf("%s: BIST fails the cost window of lane %0d", what, k));
      end
      if (result[16 +: WINDOW_MASK_BIT] != 0) fail($sformatf("%s: BIST fail mask %03h on other macros", what, result[16 +: WINDOW_MASK_BIT]));
    endtask

    task bist_expect_pass(input string what);
      bit [31:0] result;
      longint    start;
      reg_write(ADDR_BIST_CTRL, 32'h1);
      start = cycle;
      model.bist_started();
      bist_result(result);
      check_bist_pass(result, what);
      note($sformatf("%s: BIST passed, result read %0d clk cycles after the start", what, cycle - start));
    endtask

    // TEST: TABLE BEAT FROM RESET

    // The first beat of a load is offered from `offset` cycles before the end of a core reset
    // (negative) or after it, and priced by the frames that follow.
    task reset_with_load(input int offset, input int table_id, input int index);
      longint release_cycle;
      longint taken_cycle;
      int     count_before;
      count_before = table_transfers;
      core_reset_start();
      if (offset < 0) begin
        cycles(CORE_RESET_CYCLES + offset);
        queue_load(table_id, index);
        cycles(-offset);
      end else begin
        cycles(CORE_RESET_CYCLES);
      end
      core_reset_end();
      release_cycle = cycle;
      if (offset >= 0) begin
        cycles(offset);
        queue_load(table_id, index);
      end
      wait_table_beat(count_before, taken_cycle);
      note($sformatf("%s %0d first in a load offered %0d cycles from the end of rst_n: taken at the rising edge %0d after it",
                     table_name(table_id), index, offset, taken_cycle - release_cycle + 1));
      wait_source();
    endtask

    task test_table_reset();
      int        tables[4];
      int        table_id;
      int        index;
      longint    taken_cycle;
      int        count_before;
      int        request;
      bit [31:0] value;
      tables = '{TABLE_LENGTH, TABLE_OFFSET, TABLE_REPEAT, TABLE_LITERAL};

      // Load held from time zero through both resets and the power-up
      new_prices(0, TABLE_LENGTH, 0);
      queue_load(TABLE_LENGTH, 0);
      start_engine(1'b1);
      wait_table_beat(0, taken_cycle);
      note($sformatf("first beat held through the first reset taken %0d clk cycles after it ended", taken_cycle - powerup_ref_cycle));
      wait_source();
      check_entry(TABLE_LENGTH, 0, "load held through the first reset");

      // Core reset, with the load offered from 10 cycles before its end to 8 after
      for (int offset = -10; offset <= 8; offset++) begin
        table_id = tables[(offset + 10) % 4];
        index    = pick_index(table_id);
        new_prices(offset + 10, table_id, index);
        reset_with_load(offset, table_id, index);
        check_entry(table_id, index, $sformatf("load offered %0d cycles from the end of a core reset", offset));
      end

      // Code prices read 0 after a core reset, an engine reset and a power cycle, where
      // only the literal table is loaded again
      for (int way = 0; way < 3; way++) begin
        string what;
        what = way == 0 ? "core reset" : (way == 1 ? "engine reset" : "power cycle");
        new_prices(0);
        load_tables();
        queue_frame(300, KIND_FULL);
        drain();
        case (way)
          0: core_reset();
          1: begin
            engine_reset();
            wait_power_on();
          end
          default: begin
            power_down();
            reg_cycles(20);
            power_up();
          end
        endcase
        queue_load(-1, 0, 1'b1, 1'b1);
        queue_frame(400, KIND_FULL);
        queue_frame(200, KIND_MIXED);
        drain();
        expect_quiet({"code prices after a ", what, " and a literal load"});
      end

      // Engine reset with the next load held through it and the power-up
      new_prices(1, TABLE_OFFSET, 3);
      count_before = table_transfers;
      engine_reset_start();
      reg_cycles(reg_reset_length() - 2);
      queue_load(TABLE_OFFSET, 3);
      request = host_queue(1'b0, ADDR_ID, 32'h0, 1'b0);
      reg_cycles(2);
      engine_reset_end();
      reg_wait(request, value);
      if (value != ID_VALUE) fail($sformatf("ID read held through reg_rst_n returned %08h", value));
      wait_table_beat(count_before, taken_cycle);
      note($sformatf("first beat held through reg_rst_n taken %0d clk cycles after it ended", taken_cycle - powerup_ref_cycle));
      wait_source();
      check_entry(TABLE_OFFSET, 3, "load held through an engine reset");

      // Power cycle with the next load offered while the core is off
      for (int trial = 0; trial < 4; trial++) begin
        table_id = tables[trial];
        index    = pick_index(table_id);
        power_down();
        reg_cycles(10 + 7 * trial);
        new_prices(trial, table_id, index);
        count_before = table_transfers;
        queue_load(table_id, index);
        power_up();
        wait_table_beat(count_before, taken_cycle);
        note($sformatf("%s %0d held through a power-up taken %0d clk cycles after pwr_req rose",
                       table_name(table_id), index, taken_cycle - powerup_ref_cycle));
        wait_source();
        check_entry(table_id, index, "load held through a power-up");
      end

      // Core reset during a power-up restarts it, with the load held throughout
      power_down();
      new_prices(2, TABLE_REPEAT, 2);
      count_before = table_transfers;
      queue_load(TABLE_REPEAT, 2);
      @(negedge clk);
      pwr_req = 1'b1;
      cycles(24);
      powerup_ref_cycle = cycle;
      core_reset();
      wait_power_on();
      wait_table_beat(count_before, taken_cycle);
      wait_source();
      check_entry(TABLE_REPEAT, 2, "load held through a power-up with a core reset");
    endtask

    // TEST: TABLE BEAT AFTER A RECORD

    task test_table_record();
      int positions[$];
      int tables_before;
      start_engine(1'b1);
      new_prices(0);
      load_tables();
      expect_quiet("tables loaded");
      positions = '{1, 2, 10, 11, 127, 128, 129, 255, 256, 257, 383, 384, 511};

      // A table beat straight behind a record in mid-segment closes the segment
      for (int table_id = TABLE_LITERAL; table_id <= TABLE_REPEAT; table_id++) begin
        foreach (positions[p]) begin
          int    index;
          int    price;
          string what;
          index = pick_index(table_id);
          what  = $sformatf("%s %0d straight after record %0d of a segment", table_name(table_id), index, positions[p] - 1);
          tables_before = tables_after_record;
          queue_focus_frame(positions[p], table_id, index, 1'b0);
          price = changed_price(table_id, index);
          queue_entry(table_id, index, price, rng.chance(50));
          queue_focus_frame(rng.range(60, 200), table_id, index);
          drain();
          if (tables_after_record == tables_before) fail({what, ": the beat was not taken in the cycle after the record"});
          if (!model.error_table_cut) fail({"bench: table_cut not expected for ", what});
          expect_quiet(what);
          clear_errors();
        end
      end

      // Straight behind a frame's last record and a segment's 512th, nothing is cut
      for (int table_id = TABLE_LITERAL; table_id <= TABLE_REPEAT; table_id++) begin
        for (int closing = 0; closing < 2; closing++) begin
          int    index;
          string what;
          index = pick_index(table_id);
          what  = $sformatf("%s %0d straight after %s", table_name(table_id), index,
                            closing == 0 ? "a frame's last record" : "a segment's 512th record");
          tables_before = tables_after_record;
          if (closing == 0) queue_focus_frame(rng.range(1, 300), table_id, index, 1'b1);
          else queue_focus_frame(SEGMENT_RECORDS, table_id, index, 1'b0);
          queue_entry(table_id, index, changed_price(table_id, index), 1'b0);
          queue_focus_frame(rng.range(60, 200), table_id, index);
          drain();
          note($sformatf("%s: %0d table beats taken straight after a record", what, tables_after_record - tables_before));
          if (model.error_table_cut) fail({"bench: table_cut expected for ", what});
          expect_quiet(what);
        end
      end

      // Records and beats in turn, each beat closing a segment of one record
      tables_before = tables_after_record;
      for (int i = 0; i < 24; i++) begin
        int table_id;
        int index;
        table_id = i % 4;
        index    = pick_index(table_id);
        queue_beat(focus_record(table_id, index), 1'b0, 1'b0);
        queue_entry(table_id, index, changed_price(table_id, index), 1'b0);
      end
      queue_frame(200, KIND_FULL);
      drain();
      if (tables_after_record - tables_before != 24) begin
        fail($sformatf("records and beats in turn: %0d of 24 beats taken in the cycle after their record",
                       tables_after_record - tables_before));
      end
      expect_quiet("records and beats in turn");
      clear_errors();

      // A whole load straight behind a record, and records straight behind the load
      for (int trial = 0; trial < 3; trial++) begin
        int records_before;
        records_before = records_after_table;
        tables_before  = tables_after_record;
        new_prices(trial + 1);
        queue_frame(rng.range(1, 500), KIND_FULL, trial == 2);
        queue_load(-1, 0, trial == 1);
        queue_frame(rng.range(100, 600), KIND_FULL);
        drain();
        if (tables_after_record == tables_before || records_after_table == records_before) begin
          fail($sformatf("load %0d was not taken straight between records", trial));
        end
        expect_quiet($sformatf("load %0d straight between records", trial));
        clear_errors();
      end

      // A record offered straight behind a lone beat, which holds cand_ready low until it is written
      for (int table_id = TABLE_LITERAL; table_id <= TABLE_REPEAT; table_id++) begin
        int index;
        index = pick_index(table_id);
        queue_focus_frame(rng.range(1, 100), table_id, index);
        queue_entry(table_id, index, changed_price(table_id, index), 1'b1);
        queue_focus_frame(rng.range(100, 300), table_id, index);
        drain();
        note($sformatf("record offered straight after a lone %s beat: taken %0d cycles after it", table_name(table_id),
                       first_record_after_table - last_table_cycle));
        expect_quiet($sformatf("record straight after a %s beat", table_name(table_id)));
      end
    endtask

    // TEST: TABLE LOADS BETWEEN AND WITHIN SEGMENTS

    task test_table_loads();
      int counts[$];
      int positions[$];
      start_engine(1'b1);
      new_prices(0);
      load_tables();
      counts    = '{1, 100, 511, 512, 600, 1024};
      positions = '{1, 100, 127, 128, 300, 511};

      // Between two frames, with the next frame straight behind the load
      foreach (counts[c]) begin
        new_prices(c);
        queue_frame(counts[c], KIND_FULL);
        queue_load(-1, 0, c % 2 == 1);
        queue_frame(rng.range(200, 700), c % 3 == 2 ? KIND_LONG : KIND_FULL);
        drain();
        if (model.error_table_cut) fail("bench: table_cut expected between frames");
        expect_quiet($sformatf("load between frames after %0d records", counts[c]));
      end

      // After a segment closed by its 512th record, the frame going on after the load
      new_prices(1);
      queue_frame(SEGMENT_RECORDS, KIND_FULL, 1'b0);
      queue_load(-1, 0, 1'b1);
      queue_frame(300, KIND_FULL);
      drain();
      expect_quiet("load after a segment's 512th record");

      // In mid-segment, where the first beat closes the segment
      foreach (positions[p]) begin
        new_prices(p + 2);
        queue_frame(positions[p], KIND_FULL, 1'b0);
        queue_load(-1, 0, p % 2 == 1);
        queue_frame(rng.range(100, 700), KIND_FULL);
        drain();
        if (!model.error_table_cut) fail("bench: table_cut not expected in mid-segment");
        expect_quiet($sformatf("load after record %0d of a segment", positions[p] - 1));
        clear_errors();
      end

      // Behind segments whose beats wait on seq_ready, so the load waits for their walks
      for (int trial = 0; trial < 2; trial++) begin
        new_prices(trial);
        cycles(1);
        sink_hold_low = 1'b1;
        queue_frame(3 * SEGMENT_RECORDS, KIND_SHORT, trial == 0);
        queue_load(-1, 0, 1'b1);
        queue_frame(400, KIND_FULL);
        cycles(3000 + 500 * trial);
        sink_hold_low = 1'b0;
        drain();
        expect_quiet("load behind segments held by seq_ready");
        clear_errors();
      end

      // One code table at a time between frames, priced by the next frame
      for (int table_id = TABLE_LENGTH; table_id <= TABLE_REPEAT; table_id++) begin
        int low;
        int high;
        low  = table_id == TABLE_REPEAT ? 1 : 0;
        high = table_id == TABLE_LENGTH ? LENGTH_CODES - 1 : (table_id == TABLE_OFFSET ? OFFSET_CODES - 1 : 3);
        queue_frame(rng.range(50, 300), KIND_FULL);
        for (int i = low; i <= high; i++) queue_entry(table_id, i, changed_price(table_id, i), i == high);
        queue_focus_frame(300, table_id, rng.range(low, high));
        drain();
        expect_quiet($sformatf("%s table alone between frames", table_name(table_id)));
      end

      // Two loads back to back, then a load with idle gaps between its beats
      new_prices(0);
      queue_load();
      new_prices(1);
      queue_load(-1, 0, 1'b1);
      queue_frame(500, KIND_FULL);
      drain();
      expect_quiet("two loads back to back");
      new_prices(2);
      gap_percent = 40;
      gap_max     = 6;
      queue_load();
      queue_frame(300, KIND_MIXED);
      drain();
      gap_percent = 0;
      expect_quiet("load with gaps");

      // Loads with the sink in random bursts and the stream with gaps
      sink_mode      = SINK_BURSTS;
      burst_low_max  = 300;
      burst_high_max = 60;
      for (int trial = 0; trial < 4; trial++) begin
        int count;
        new_prices(trial);
        gap_percent = 10 * trial;
        gap_max     = 3;
        count       = rng.range(300, 900);
        queue_frame(count, KIND_FULL, rng.chance(50));
        queue_load(-1, 0, 1'b1);
        queue_frame(rng.range(300, 900), KIND_MIXED);
      end
      drain();
      gap_percent = 0;
      sink_mode   = SINK_READY;
      expect_quiet("loads with bursts and gaps");
      clear_errors();
    endtask

    // TEST: WINDOW READS AT EVERY LENGTH

    task check_window_coverage(input int lowest_length);
      int missing;
      int lowest;
      missing = 0;
      lowest  = 1 << 30;
      for (int k = 0; k < LANES; k++) begin
        for (int length = lowest_length; length <= 127; length++) begin
          for (int kind = 0; kind < READ_KINDS; kind++) begin
            int hits;
            if (kind == READ_TRUNCATED && length == 3) continue;
            hits = window_reads[k][length][kind];
            if (hits < lowest) lowest = hits;
            if (hits == 0) begin
              missing++;
              if (missing <= 10) note($sformatf("lane %0d never read at length %0d, kind %0d", k, length, kind));
            end
          end
        end
      end
      if (missing > 0) begin
        fail($sformatf("%0d window read cases of lane, length and place were never offered", missing));
      end else begin
        note($sformatf("window reads: every lane at every length from %0d to 127 inside, across, at the window boundary, at the segment end and truncated, at least %0d times each",
                       lowest_length, lowest));
      end
    endtask

    // Three planned segments in every eight, so each price style sees every case
    task test_window_lengths();
      int segments;
      segments = 48;
      start_engine(1'b1);
      for (int s = 0; s < segments; s++) begin
        if (s % 4 == 0) begin
          new_prices(s / 4);
          queue_load(-1, 0, 1'b1);
        end
        if (s % 8 < 3) queue_planned_segment(s, s % 2 == 1);
        else queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, s % 2 == 1);
        wait_queue_below(2 * SEGMENT_RECORDS);
      end
      drain();
      expect_quiet("window reads at every length");
      check_window_coverage(3);
    endtask

    // TEST: WINDOW AT SEGMENT EDGES AND LANE MASKS

    task test_window_edges();
      int counts[$];
      int masks[$];
      start_engine(1'b1);
      new_prices(0);
      load_tables();
      counts = '{1, 2, 3, 4, 5, 10, 11, 12, 13, 126, 127, 128, 129, 130, 200, 254, 255, 256, 257, 258,
                 382, 383, 384, 385, 386, 500, 509, 510, 511};

      // Frames of every size around the window's boundaries, each priced at its end
      foreach (counts[c]) begin
        if (c % 10 == 9) begin
          new_prices(c / 10 + 1);
          queue_load(-1, 0, 1'b1);
        end
        queue_window_records(0, counts[c], counts[c], 1'b1);
      end
      drain();
      expect_quiet("frames around the window boundaries");

      // Frames of one full segment and a short one
      foreach (counts[c]) begin
        if (counts[c] < 100 && c % 3 != 0) continue;
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, counts[c], counts[c], 1'b1);
      end
      drain();
      expect_quiet("frames of a full and a short segment");

      // Each lane alone, none, and some pairs
      masks = '{1, 2, 4, 8, 16, 0, 21, 10, 17, 30, 31};
      foreach (masks[m]) begin
        write_config(32'(masks[m]));
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
        queue_window_records(0, 130, 130, 1'b1);
        drain();
        expect_quiet($sformatf("lane mask %05b", masks[m]));
      end

      // Walks held by seq_ready with segments waiting behind them
      for (int trial = 0; trial < 3; trial++) begin
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, 300, 300, 1'b1);
        wait_records(record_transfers + 200 + 150 * trial);
        sink_hold_low = 1'b1;
        cycles(1500 + 700 * trial);
        sink_hold_low = 1'b0;
        drain();
      end
      expect_quiet("walks held by seq_ready");

      // Idle gaps between records, so the window idles in mid-segment
      gap_percent = 30;
      gap_max     = 40;
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
      queue_window_records(0, 200, 200, 1'b1);
      drain();
      gap_percent = 0;
      sink_mode    = SINK_RANDOM;
      sink_percent = 35;
      for (int s = 0; s < 4; s++) queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, s == 3);
      drain();
      sink_mode = SINK_READY;
      expect_quiet("gaps and a slow sink");
    endtask

    // TEST: MEMORY BIST

    task test_bist();
      bit [31:0] result;
      bit [31:0] status;
      int        count_before;
      longint    taken_cycle;
      longint    start;
      longint    length;
      int        shares[$];
      start_engine(1'b1);

      // From reset, with a load offered while it runs
      reg_write(ADDR_BIST_CTRL, 32'h1);
      start = cycle;
      model.bist_started();
      reg_cycles(16);
      reg_read(ADDR_STATUS, status);
      if (!status[STATUS_BIST] || !status[STATUS_CORE_ON] || status[STATUS_TABLES]) fail($sformatf("STATUS %08h during BIST", status));
      if (pwr_idle) fail("pwr_idle high during BIST");
      new_prices(0, TABLE_LENGTH, 5);
      count_before = table_transfers;
      queue_load(TABLE_LENGTH, 5);
      expect_reg(ADDR_BIST_RESULT, {28'h0, BIST_RUNNING}, "BIST_RESULT during BIST");
      bist_result(result);
      length = last_running - start;
      check_bist_pass(result, "BIST from reset");
      note($sformatf("BIST from reset read running until %0d clk cycles after the start", length));
      wait_table_beat(count_before, taken_cycle);
      if (taken_cycle < last_running - 40) fail($sformatf("table beat taken at cycle %0d while BIST_RESULT read running at %0d", taken_cycle, last_running));
      wait_source();
      check_entry(TABLE_LENGTH, 5, "load offered during BIST");

      // Over windows full of costs, then only the literal table again: the code prices stay
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
      queue_window_records(0, 300, 300, 1'b1);
      drain();
      bist_expect_pass("BIST after window traffic");
      settle();
      expect_status(1'b1, 1'b1, 1'b0, 1'b0, "after BIST");
      queue_load(-1, 0, 1'b1, 1'b1);
      queue_frame(400, KIND_FULL);
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
      drain();
      expect_quiet("literal load after BIST");

      // Aborted by a core reset at a few points of the march, then passing
      shares = '{4, 30, 60, 85};
      foreach (shares[i]) begin
        int offset;
        offset = int'(length * shares[i] / 100);
        reg_write(ADDR_BIST_CTRL, 32'h1);
        model.bist_started();
        cycles(offset);
        core_reset();
        bist_result(result);
        if (result != {28'h0, BIST_ABORTED}) fail($sformatf("BIST_RESULT %08h after a core reset %0d cycles into the test", result, offset));
        model.error_bist_aborted = 1'b1;
        expect_quiet($sformatf("BIST aborted by a core reset at %0d cycles", offset));
        clear_errors();
        bist_expect_pass("BIST after an aborted one");
      end

      // Aborted by a power-down, passing after the restore
      reg_write(ADDR_BIST_CTRL, 32'h1);
      model.bist_started();
      cycles(900);
      power_down();
      bist_result(result);
      if (result != {28'h0, BIST_ABORTED}) fail($sformatf("BIST_RESULT %08h after a power-down mid-test", result));
      model.error_bist_aborted = 1'b1;
      settle();
      expect_error("BIST aborted by a power-down");
      clear_errors();
      power_up();
      bist_expect_pass("BIST after a restore");

      // Refused during traffic
      new_prices(1);
      load_tables();
      sink_mode    = SINK_RANDOM;
      sink_percent = 50;
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
      queue_window_records(0, 400, 400, 1'b1);
      cycles(700);
      reg_write(ADDR_BIST_CTRL, 32'h1);
      bist_result(result);
      if (result[3:0] != BIST_REFUSED) fail($sformatf("BIST_RESULT %08h during traffic, expected refused", result));
      model.error_bist_refused = 1'b1;
      drain();
      sink_mode = SINK_READY;
      expect_quiet("BIST refused during traffic");
      clear_errors();

      // Three in a row, each over fresh window contents
      for (int i = 0; i < 3; i++) begin
        bist_expect_pass($sformatf("BIST %0d of three", i));
        new_prices(i);
        load_tables();
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
        drain();
        expect_quiet($sformatf("window traffic after BIST %0d of three", i));
      end
    endtask

    // TEST: BIST START AS WORK ENDS

    // The one sequence beat of a one-record frame waits on seq_ready while BIST_CTRL is written,
    // and seq_ready returns `delay` clk cycles after reg_req rose, for each delay from 0 to 39.
    // The frame is the same length every time and both clocks keep their phase at every reg_clk
    // edge, so the beat leaves at the same point of each start's decision, one cycle later each
    // time. The core decides each start once. A refusal leaves BIST_RESULT at refused, the tables
    // loaded and no test running, and the next frame is parsed with the same prices. An acceptance
    // runs a passing test. The sweep must see both outcomes.
    task test_bist_decision();
      bit [31:0] result;
      bit [31:0] unused;
      int        request;
      int        waited;
      int        accepted;
      int        refused;
      int        last_accepted;
      int        first_refused;
      string     outcomes;
      accepted      = 0;
      refused       = 0;
      last_accepted = -1;
      first_refused = -1;
      outcomes      = "";
      start_engine(1'b1);
      for (int delay = 0; delay < 40; delay++) begin
        string what;
        what = $sformatf("BIST start with seq_ready back %0d cycles after reg_req", delay);
        if (!model.tables_loaded) begin
          new_prices(delay);
          load_tables();
        end
        sink_hold_low = 1'b1;
        queue_frame(1, KIND_LITERAL);
        wait_source();
        waited = 0;
        while (!seq_valid) begin
          cycles(1);
          waited++;
          if (waited > 4000) begin
            fail({what, ": no sequence beat offered"});
            finish_run();
          end
        end
        cycles(16);
        request = host_queue(1'b1, ADDR_BIST_CTRL, 32'h1, 1'b0);
        wait (reg_req);
        @(negedge clk);
        cycles(delay);
        sink_hold_low = 1'b0;
        reg_wait(request, unused);
        bist_result(result);
        case (result[3:0])
          BIST_PASS: begin
            check_bist_pass(result, what);
            model.bist_started();
            accepted++;
            last_accepted = delay;
            outcomes = {outcomes, "A"};
          end
          BIST_REFUSED: begin
            if (result != {28'h0, BIST_REFUSED}) fail($sformatf("%s: BIST_RESULT %08h on a refusal", what, result));
            model.error_bist_refused = 1'b1;
            refused++;
            if (first_refused < 0) first_refused = delay;
            outcomes = {outcomes, "R"};
          end
          default: fail($sformatf("%s: BIST_RESULT %08h, expected a pass or a refusal", what, result));
        endcase
        wait_drain();
        expect_quiet(what);
        expect_reg(ADDR_BIST_RESULT, result, {what, ", BIST_RESULT after settling"});
        clear_errors();
        if (model.tables_loaded) begin
          queue_frame(rng.range(20, 60), KIND_MIXED);
          drain();
          expect_quiet({what, ", frame after the refusal"});
        end
      end
      note($sformatf("BIST starts by delay 0 to 39: %s (A accepted, R refused)", outcomes));
      if (accepted == 0 || refused == 0) begin
        fail($sformatf("the sweep saw %0d accepted and %0d refused starts, not both", accepted, refused));
      end
      if (last_accepted > first_refused) begin
        fail($sformatf("a start was accepted at delay %0d after one was refused at delay %0d", last_accepted, first_refused));
      end
    endtask

    // TEST: RAIL OFF AND RESTORE

    // The rail stays on in simulation, so off means pwr_ack low with the clamps set.
    task rail_off_checks(input string what);
      if (cand_ready || seq_valid || seq_data != 0 || seq_last) fail({what, ": an output is not at its clamped value"});
      if (!pwr_idle) fail({what, ": pwr_idle low with the core off"});
      expect_reg(ADDR_ID, ID_VALUE, {what, ", ID"});
      expect_status(1'b0, 1'b1, 1'b0, 1'b0, what);
      expect_error(what);
      write_config(32'(model.lane_enable));
      expect_reg(ADDR_CONFIG, 32'(model.lane_enable), {what, ", CONFIG"});
    endtask

    task test_rail();
      int     positions[$];
      int     tables[4];
      int     count_before;
      longint taken_cycle;
      start_engine(1'b1);
      new_prices(0);
      load_tables();
      positions = '{1, 100, 127, 128, 129, 300, 511};
      tables    = '{TABLE_LENGTH, TABLE_OFFSET, TABLE_REPEAT, TABLE_LITERAL};

      // Off in mid-segment behind a walk, restored with the next load held through the power-up
      foreach (positions[p]) begin
        int    table_id;
        int    index;
        string what;
        what         = $sformatf("rail off after record %0d of a segment", positions[p] - 1);
        sink_mode    = p % 2 == 1 ? SINK_RANDOM : SINK_READY;
        sink_percent = 40;
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, positions[p], SEGMENT_RECORDS, 1'b0);
        wait_source();
        cycles(p * 37);
        power_down();
        if (!model.error_frame_cut) fail({"bench: frame_cut not expected for ", what});
        rail_off_checks(what);
        clear_errors();
        reg_cycles(40);
        table_id = tables[p % 4];
        index    = pick_index(table_id);
        new_prices(p, table_id, index);
        count_before = table_transfers;
        queue_load(table_id, index);
        power_up();
        wait_table_beat(count_before, taken_cycle);
        note($sformatf("%s: first beat of the load taken %0d clk cycles after pwr_req rose", what, taken_cycle - powerup_ref_cycle));
        wait_source();
        sink_mode = SINK_READY;
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
        check_entry(table_id, index, {what, ", then restored"});
      end

      // Records straight after a restore are dropped until a load
      power_down();
      reg_cycles(30);
      power_up();
      queue_frame(30, KIND_MIXED);
      drain();
      settle();
      expect_error("records after a restore without a load");
      clear_errors();
      load_tables();

      // The drain of a power-down waits on seq_ready
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
      queue_window_records(0, 200, SEGMENT_RECORDS, 1'b0);
      wait_source();
      cycles(1);
      sink_hold_low = 1'b1;
      cycles(400);
      @(negedge clk);
      pwr_req = 1'b0;
      reg_cycles(200);
      if (!pwr_ack) fail("pwr_ack fell while sequence beats waited on seq_ready");
      sink_hold_low = 1'b0;
      wait_power_off();
      rail_off_checks("rail off after a drain held by seq_ready");
      clear_errors();
      power_up();
      load_tables();
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
      drain();
      expect_quiet("restore after a held drain");

      // pwr_req back high during a power-down, and low again during the power-up
      queue_window_records(0, 300, SEGMENT_RECORDS, 1'b0);
      wait_source();
      @(negedge clk);
      pwr_req = 1'b0;
      reg_cycles(3);
      pwr_req = 1'b1;
      wait_power_off();
      wait_power_on();
      settle();
      expect_error("power-down with pwr_req back high");
      clear_errors();
      power_down();
      @(negedge clk);
      pwr_req           = 1'b1;
      powerup_ref_cycle = cycle;
      reg_cycles(3);
      pwr_req = 1'b0;
      reg_cycles(60);
      if (pwr_ack) fail("pwr_ack rose after pwr_req fell during the power-up");
      expect_status(1'b0, 1'b1, 1'b0, 1'b0, "power-up cut short");

      // After a restore and a reset, a segment matches the model
      power_up();
      engine_reset();
      wait_power_on();
      new_prices(1, TABLE_LENGTH, 1);
      queue_load(TABLE_LENGTH, 1);
      wait_source();
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
      check_entry(TABLE_LENGTH, 1, "restore and reset");
    endtask

    // TEST: RESETS IN MID-TRAFFIC

    // The core reset comes while segments are walked and beats wait in the output. In the first
    // cycle after it a load is offered and a register read is presented.
    task core_reset_in_traffic(input string what, input int table_id, input int index, input bit keep_record);
      int        request;
      bit [31:0] value;
      longint    release_cycle;
      longint    taken_cycle;
      int        count_before;
      if (keep_record) begin
        source_queue.delete();
      end else begin
        stop_source();
      end
      core_reset_start();
      cycles(CORE_RESET_CYCLES);
      request = host_queue(1'b0, ADDR_CONFIG, 32'h0, 1'b0);
      new_prices(index, table_id, index);
      count_before = table_transfers;
      queue_load(table_id, index);
      core_reset_end();
      release_cycle = cycle;
      reg_wait(request, value);
      if (value != 32'(model.lane_enable)) fail($sformatf("%s: CONFIG read in the first cycle after the reset returned %08h", what, value));
      wait_table_beat(count_before, taken_cycle);
      note($sformatf("%s: first table beat taken at the rising edge %0d after rst_n rose", what, taken_cycle - release_cycle + 1));
      wait_source();
      if (keep_record) begin
        settle();
        expect_error({what, ", record held across the reset"});
        clear_errors();
      end
      check_entry(table_id, index, what);
    endtask

    task test_resets();
      bit [31:0] value;
      int        request;
      int        count_before;
      longint    taken_cycle;
      start_engine(1'b1);
      new_prices(0);
      load_tables();
      sink_mode    = SINK_RANDOM;
      sink_percent = 60;

      // Core reset alone in mid-traffic, at its minimum length
      for (int trial = 0; trial < 8; trial++) begin
        int start;
        start = record_transfers;
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, 200, 200, 1'b1);
        wait_records(start + 300 + 97 * trial);
        core_reset_in_traffic($sformatf("core reset in traffic, trial %0d", trial), trial % 4, rng.range(1, 3), trial % 3 == 2);
      end

      // Core reset in each cycle after a table beat of an empty segment
      for (int delay = 0; delay < 10; delay++) begin
        int index;
        queue_frame(rng.range(10, 100), KIND_FULL);
        drain();
        index = pick_index(TABLE_OFFSET);
        count_before = table_transfers;
        queue_entry(TABLE_OFFSET, index, changed_price(TABLE_OFFSET, index), 1'b0);
        wait_table_beat(count_before, taken_cycle);
        cycles(delay);
        core_reset();
        new_prices(delay, TABLE_OFFSET, index);
        queue_load(TABLE_OFFSET, index);
        wait_source();
        check_entry(TABLE_OFFSET, index, $sformatf("core reset %0d cycles after a table beat", delay));
      end

      // Core reset in the middle of a load
      new_prices(1);
      queue_load(-1, 0, 1'b1);
      wait_table_beat(table_transfers, taken_cycle);
      cycles(150);
      stop_source();
      core_reset();
      load_tables();
      queue_frame(400, KIND_FULL);
      drain();
      expect_quiet("core reset in mid-load");

      // Engine reset in mid-traffic, with a read and a load held through it
      for (int trial = 0; trial < 3; trial++) begin
        int start;
        start = record_transfers;
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, 300, 300, 1'b1);
        wait_records(start + 200 + 211 * trial);
        stop_source();
        engine_reset_start();
        reg_cycles(reg_reset_length() - 3);
        request = host_queue(1'b0, ADDR_ID, 32'h0, 1'b0);
        new_prices(trial, TABLE_LENGTH, trial + 2);
        count_before = table_transfers;
        queue_load(TABLE_LENGTH, trial + 2);
        reg_cycles(3);
        engine_reset_end();
        reg_wait(request, value);
        if (value != ID_VALUE) fail($sformatf("ID read held through reg_rst_n returned %08h", value));
        wait_power_on();
        wait_table_beat(count_before, taken_cycle);
        note($sformatf("engine reset in traffic, trial %0d: first table beat taken %0d clk cycles after reg_rst_n ended",
                       trial, taken_cycle - powerup_ref_cycle));
        wait_source();
        check_entry(TABLE_LENGTH, trial + 2, $sformatf("engine reset in traffic, trial %0d", trial));
        expect_reg(ADDR_CONFIG, LANE_MASK, "CONFIG after reg_rst_n");
      end

      // Both resets together in mid-traffic
      for (int trial = 0; trial < 2; trial++) begin
        int start;
        start = record_transfers;
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b0);
        queue_window_records(0, 300, 300, 1'b1);
        wait_records(start + 400 + 100 * trial);
        stop_source();
        fork
          engine_reset();
          core_reset();
        join
        wait_power_on();
        new_prices(trial);
        load_tables();
        queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
        drain();
        expect_quiet($sformatf("both resets in traffic, trial %0d", trial));
      end

      // A long core reset is seen in STATUS
      fork
        core_reset(200);
        begin
          cycles(60);
          expect_status(1'b0, 1'b1, 1'b0, 1'b0, "during a long core reset");
        end
      join
      load_tables();
      queue_window_records(0, SEGMENT_RECORDS, SEGMENT_RECORDS, 1'b1);
      drain();
      sink_mode = SINK_READY;
      expect_quiet("after a long core reset");
    endtask

    // TEST: OUTPUT FIFO

    task sink_pattern_run(input bit [31:0] pattern, input int length, input int kind, input int records);
      cycles(1);
      sink_mode    = SINK_PATTERN;
      sink_pattern = pattern;
      sink_length  = length;
      sink_phase   = 0;
      queue_frame(records, kind);
      drain();
    endtask

    task test_fifo();
      start_engine(1'b1);
      new_prices(0);
      load_tables();

      // seq_ready low for 1 to 12 cycles, then high for 1 to 12
      for (int low = 1; low <= 12; low++) begin
        int high;
        high = 13 - low;
        sink_pattern_run(((32'h1 << high) - 1) << low, low + high, low % 2 == 1 ? KIND_LITERAL : KIND_SHORT, 150);
      end
      expect_quiet("seq_ready low then high");

      // Fixed patterns, from every other cycle to one cycle in eight
      sink_pattern_run(32'b10, 2, KIND_LITERAL, 300);
      sink_pattern_run(32'b01, 2, KIND_SHORT, 300);
      sink_pattern_run(32'b100, 3, KIND_MIXED, 300);
      sink_pattern_run(32'b1000_0000, 8, KIND_LITERAL, 200);
      sink_pattern_run(32'b0111_1111, 8, KIND_SHORT, 300);
      sink_pattern_run(32'b0011, 4, KIND_FULL, 400);
      expect_quiet("fixed seq_ready patterns");

      // Random ready at several rates
      sink_mode = SINK_RANDOM;
      for (int rate = 5; rate <= 95; rate += 30) begin
        sink_percent = rate;
        queue_frame(300, KIND_LITERAL);
        queue_frame(300, KIND_MIXED);
        drain();
      end
      expect_quiet("random seq_ready");

      // Output full, then single-cycle ready pulses
      cycles(1);
      sink_hold_low = 1'b1;
      queue_frame(400, KIND_LITERAL);
      cycles(1500);
      sink_mode     = SINK_PATTERN;
      sink_pattern  = 32'b100;
      sink_length   = 3;
      sink_phase    = 0;
      sink_hold_low = 1'b0;
      drain();
      expect_quiet("full output, then pulses");

      // Core reset with the output full, and the first beat after it
      for (int trial = 0; trial < 3; trial++) begin
        cycles(1);
        sink_hold_low = 1'b1;
        queue_frame(300 + 100 * trial, KIND_LITERAL);
        wait_source();
        cycles(200 + 50 * trial);
        core_reset();
        sink_mode     = SINK_READY;
        sink_hold_low = 1'b0;
        load_tables();
        queue_frame(1, KIND_MIXED);
        queue_frame(200, KIND_LITERAL);
        drain();
        expect_quiet($sformatf("core reset with the output full, trial %0d", trial));
      end

      // Engine reset with beats waiting
      cycles(1);
      sink_hold_low = 1'b1;
      queue_frame(200, KIND_SHORT);
      wait_source();
      cycles(300);
      engine_reset();
      sink_hold_low = 1'b0;
      wait_power_on();
      load_tables();
      queue_frame(300, KIND_SHORT);
      drain();
      expect_quiet("engine reset with beats waiting");

      // Power-down with the output full
      cycles(1);
      sink_hold_low = 1'b1;
      queue_frame(250, KIND_LITERAL, 1'b0);
      wait_source();
      cycles(300);
      @(negedge clk);
      pwr_req = 1'b0;
      reg_cycles(60);
      sink_mode     = SINK_PATTERN;
      sink_pattern  = 32'b1001;
      sink_length   = 4;
      sink_hold_low = 1'b0;
      wait_power_off();
      settle();
      expect_error("power-down with the output full");
      clear_errors();
      power_up();
      sink_mode = SINK_BURSTS;
      load_tables();
      queue_frame(600, KIND_MIXED);
      drain();
      sink_mode = SINK_READY;
      expect_quiet("end of output tests");
    endtask

    // TEST: MIXED TRAFFIC

    task test_mixed();
      int records;
      start_engine(1'b1);
      new_prices(seed);
      load_tables(1'b1);
      gap_percent  = 10;
      gap_max      = 4;
      sink_mode    = SINK_RANDOM;
      sink_percent = 70;
      records      = 0;
      while (records < 16000) begin
        int action;
        action = rng.below(100);
        if (action < 55) begin
          int count;
          int kind;
          count = rng.chance(30) ? rng.range(1, 40) : rng.range(40, 1100);
          kind  = rng.below(6);
          if (kind == 5) queue_window_records(0, count, count, 1'b1);
          else queue_frame(count, kind, rng.chance(85));
          records += count;
        end else if (action < 67) begin
          int beats;
          beats = rng.range(1, 6);
          for (int i = 0; i < beats; i++) begin
            int table_id;
            int index;
            int price;
            table_id = rng.below(4);
            index    = pick_index(table_id);
            if (table_id != TABLE_LITERAL && rng.chance(8)) begin
              index = table_id == TABLE_REPEAT ? 0 : 200;
              price = rng.range(0, 4095);
            end else begin
              price = changed_price(table_id, index);
            end
            queue_entry(table_id, index, price, rng.chance(40));
          end
        end else if (action < 70) begin
          new_prices(rng.below(3));
          queue_load(-1, 0, 1'b1);
        end else if (action < 73) begin
          drain();
          write_config(32'(rng.below(1 << LANES)));
        end else if (action < 85) begin
          sink_mode      = rng.below(3);
          sink_percent   = rng.range(20, 100);
          burst_low_max  = rng.range(10, 500);
          burst_high_max = rng.range(10, 200);
        end else if (action < 92) begin
          gap_percent = rng.range(0, 50);
          gap_max     = rng.range(1, 10);
        end else if (action < 94) begin
          if (model.open_count() > 0 || source_queue.size() > 0) queue_frame(1, KIND_MIXED);
          drain();
          bist_expect_pass("BIST among traffic");
          new_prices(rng.below(3));
          load_tables(1'b1);
        end
        wait_queue_below(300);
      end
      queue_frame(rng.range(1, 40), KIND_MIXED);
      sink_mode = SINK_READY;
      drain();
      write_config(LANE_MASK);
      expect_quiet("end of mixed traffic");
      clear_errors();
      expect_reg(ADDR_ERROR, 32'h0, "ERROR after clearing");
    endtask
  endclass

  // MAIN

  bop_gate_tests tests;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    void'($value$plusargs("seed=%d", seed));
    rng        = new(longint'(seed) + 64'(test_name.len()) * 1000);
    source_rng = new(longint'(seed) * 7 + 3);
    sink_rng   = new(longint'(seed) * 11 + 5);
    model      = new();
    prices     = new();
    prices.realistic(rng);
    tests      = new();
    $display("PORT RUN test=%s seed=%0d", test_name, seed);
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "table_reset": begin
        watchdog_ns = 200_000.0;
        tests.test_table_reset();
      end
      "table_record": begin
        watchdog_ns = 200_000.0;
        tests.test_table_record();
      end
      "table_loads": begin
        watchdog_ns = 200_000.0;
        tests.test_table_loads();
      end
      "window_lengths": begin
        watchdog_ns = 200_000.0;
        tests.test_window_lengths();
      end
      "window_edges": begin
        watchdog_ns = 200_000.0;
        tests.test_window_edges();
      end
      "bist": begin
        watchdog_ns = 200_000.0;
        tests.test_bist();
      end
      "bist_decision": begin
        watchdog_ns = 400_000.0;
        tests.test_bist_decision();
      end
      "rail": begin
        watchdog_ns = 200_000.0;
        tests.test_rail();
      end
      "resets": begin
        watchdog_ns = 200_000.0;
        tests.test_resets();
      end
      "fifo": begin
        watchdog_ns = 200_000.0;
        tests.test_fifo();
      end
      "mixed": begin
        watchdog_ns = 200_000.0;
        tests.test_mixed();
      end
      default: fail({"unknown test ", test_name});
    endcase
    tests.wait_drain();
    if (cand_ready) fail("cand_ready high at the end with no beat offered");
    if (seq_valid) fail("seq_valid high at the end with every beat taken");
    finish_run();
  end

endmodule
