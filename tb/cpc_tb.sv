module cpc_tb;

  localparam int BEATS = 2304;
  localparam int RECORDS = 85;
  localparam int WORDS = 512;
  localparam int CASES = 3;
  localparam int CTU_SLOTS = 16;

  localparam int WORKLOAD = 0;
  localparam int EXTREMES = 1;
  localparam int SHIFTS = 2;

  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] CTRL = 14'h0004;
  localparam logic [13:0] STATUS = 14'h0008;
  localparam logic [13:0] COST_SHIFT = 14'h000C;
  localparam logic [13:0] CTU_COUNT = 14'h0010;
  localparam logic [13:0] FRAME_ERRORS = 14'h0014;
  localparam logic [13:0] WINDOW = 14'h2000;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;

  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // window answers later than this have waited for the engine
  localparam int WINDOW_ANSWER_LIMIT = 32;

  // halt timing in clk edges, from the model
  localparam int HALT_LAST_START = 3;
  localparam int STATUS_RELEASE = 3;
  localparam int CTRL_RELEASE = 2;

  localparam int STREAM_SOURCE = 0;
  localparam int STREAM_SINK = 1;
  localparam int STREAM_AXI = 2;
  localparam int STREAM_TEST = 3;
  localparam int STREAM_STALL = 4;

  typedef struct {
    int ctu;
    int beats;
    int last_at;
    int cost_shift;
    bit gaps;
    int hold;
  } ctu_job_t;

  typedef struct {
    int ctu;
    int sequence_number;
  } expected_ctu_t;

  typedef struct {
    int response;
    logic [31:0] data;
    int accepted;
    int answered;
  } access_t;

  // ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] ctu_in_data = '0;
  logic ctu_in_valid = 1'b0;
  logic ctu_in_last = 1'b0;
  logic ctu_in_ready;
  logic [63:0] split_out_data;
  logic split_out_valid;
  logic split_out_ready = 1'b0;
  logic [13:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [13:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;

  cpc dut (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .ctu_in_data     (ctu_in_data),
    .ctu_in_valid    (ctu_in_valid),
    .ctu_in_last     (ctu_in_last),
    .ctu_in_ready    (ctu_in_ready),
    .split_out_data  (split_out_data),
    .split_out_valid (split_out_valid),
    .split_out_ready (split_out_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .scan_en         (scan_en),
    .scan_in         ('0),
    .scan_out        ()
  );

  // inputs set by the tasks
  logic rst_n_next = 1'b0;
  logic cfg_rst_n_next = 1'b0;
  logic [13:0] awaddr_next = '0;
  logic awvalid_next = 1'b0;
  logic [31:0] wdata_next = '0;
  logic [3:0] wstrb_next = '0;
  logic wvalid_next = 1'b0;
  logic bready_next = 1'b0;
  logic [13:0] araddr_next = '0;
  logic arvalid_next = 1'b0;
  logic rready_next = 1'b0;

  // run state
  string test_name = "";
  string case_root = "tests/cases";
  int seed = 1;
  int checks = 0;
  bit failed = 1'b0;
  int watchdog_limit = 400000;
  int clk_cycle = 0;
  int cfg_cycle = 0;
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  logic [63:0] random_state [5];

  // case data
  string case_name [CASES];
  int case_ctus [CASES];
  int case_first [CASES];
  int ctu_cost_shift [CTU_SLOTS];
  int ctu_case [CTU_SLOTS];
  logic [127:0] beat_data [CTU_SLOTS * BEATS];
  logic [63:0] record_data [CTU_SLOTS * RECORDS];
  logic [127:0] image_data [CASES * WORDS];

  // weight memories and registers as the bench knows them
  int columns = 0;
  logic [127:0] device_image [WORDS];
  bit device_known [WORDS];
  bit enable_value = 1'b0;
  bit halt_value = 1'b0;
  int cost_shift_value = 0;
  bit enable_clear_sure = 1'b1;
  int enable_clear_from = 0;

  // stream source
  ctu_job_t source_jobs [$];
  ctu_job_t source_job;
  bit source_busy = 1'b0;
  int source_beat = 0;
  int source_pause = 0;
  int source_gap_percent = 0;
  int source_gap_longest = 1;
  int beats_accepted = 0;
  int beat0_cycle = 0;
  int offer_cycle = 0;
  int previous_beat_cycle = 0;

  // framing as the design sees it
  int frame_position = 0;
  bit frame_dropping = 1'b0;
  int frame_errors_expected = 0;
  bit frame_error_expected = 1'b0;

  // halt on frame error as the bench knows it
  int drop_cycle = 0;
  int drops_decided = 0;
  int drop_edges [$];
  bit flag_sure = 1'b0;
  int flag_sure_from = 0;
  bit halt_sure = 1'b0;
  int halt_sure_from = 0;
  bit status_clear_busy = 1'b0;
  int bvalid_raised = 0;
  bit bvalid_before = 1'b0;

  // output sink and scoreboard
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  expected_ctu_t expected [$];
  int record_position = 0;
  int ctus_accepted = 0;
  int ctus_accepted_total = 0;
  int ctus_completed = 0;
  int ctus_completed_total = 0;
  int records_taken = 0;
  int last_record_cycles [$];
  int last_beat_cycle = 0;
  int depth1_cycle = 0;
  bit output_pending = 1'b0;
  logic [63:0] output_pending_data = '0;

  // core reset at the ports
  bit core_armed = 1'b0;
  logic [2:0] rst_n_history = 3'b111;

  // axi at the ports
  bit axi_armed = 1'b0;
  logic [1:0] cfg_rst_n_history = 2'b11;
  int cfg_resets = 0;
  bit write_address_open = 1'b0;
  bit write_data_open = 1'b0;
  bit read_open = 1'b0;
  int write_complete_cycle = 0;
  int read_accept_cycle = 0;
  bit b_pending = 1'b0;
  logic [1:0] b_pending_response = '0;
  bit r_pending = 1'b0;
  logic [33:0] r_pending_value = '0;
  bit axi_write_busy = 1'b0;
  bit axi_read_busy = 1'b0;
  int reset_offset = -1;
  int reset_length = 4;
  int reset_from = -1;
  int reset_until = -1;
  // the last clk edge that sampled rst_n low after sampling it high
  int rst_n_low_edge = -1;

  // stall pattern
  bit stall_driver_on = 1'b0;
  int stall_segment_end = 0;

  // failure and checks

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, seed %0d, clk cycle %0d)", reason, test_name, seed, clk_cycle);
      $finish;
    end
  endfunction

  function automatic void check(bit ok, string reason);
    checks++;
    if (!ok) fail(reason);
  endfunction

  // a beat 0 at this edge is surely refused by the halt
  function automatic bit halted_at(int cycle);
    return halt_sure && flag_sure && cycle >= halt_sure_from && cycle >= flag_sure_from;
  endfunction

  function automatic void note_drop();
    drop_cycle = clk_cycle;
    drops_decided++;
    drop_edges.push_back(clk_cycle);
    if (!status_clear_busy && !flag_sure) begin
      flag_sure = 1'b1;
      flag_sure_from = clk_cycle + HALT_LAST_START + 1;
    end
  endfunction

  // random numbers, a stream for each user

  function automatic int draw(int stream, int range);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    if (range <= 0) return 0;
    return int'({1'b0, x[62:32]} % range);
  endfunction

  function automatic logic [31:0] draw_word(int stream);
    return {16'(draw(stream, 65536)), 16'(draw(stream, 65536))};
  endfunction

  // clocks

  initial begin : clocks
    real period_ns;
    real high_ns;
    real low_ns;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk_cycle = clk_cycle + 1;
      if (!cfg_clk) cfg_cycle = cfg_cycle + 1;
      rise_time = $realtime;
      clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(high_ns);
      fall_time = $realtime;
      clk = 1'b0;
    end
  end

  // names and fields

  function automatic string ctu_name(int ctu);
    return $sformatf("%s CTU %0d", case_name[ctu_case[ctu]], ctu - case_first[ctu_case[ctu]]);
  endfunction

  function automatic logic [63:0] expected_record(int ctu, int position, int sequence_number);
    logic [63:0] record;
    record = record_data[ctu * RECORDS + position];
    record[63:50] = 14'(sequence_number);
    return record;
  endfunction

  function automatic logic [13:0] window_address(int word, int lane);
    return 14'(int'(WINDOW) + 16 * word + 4 * lane);
  endfunction

  function automatic logic [31:0] image_lane(int word, int lane);
    return device_image[word][32 * lane +: 32];
  endfunction

  function automatic logic [31:0] merge_lane(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    merged = old;
    for (int b = 0; b < 4; b++)
      if (strobe[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  // tasks set inputs through these copies on the falling clk edge, because Verilator lets a
  // design flop see a task's nonblocking write on the same rising edge and does not
  // re-evaluate the design when a class method writes a port
  always @(negedge clk) begin : drivers
    rst_n <= rst_n_next;
    cfg_rst_n <= cfg_rst_n_next;
    s_axi_awaddr <= awaddr_next;
    s_axi_awvalid <= awvalid_next;
    s_axi_wdata <= wdata_next;
    s_axi_wstrb <= wstrb_next;
    s_axi_wvalid <= wvalid_next;
    s_axi_bready <= bready_next;
    s_axi_araddr <= araddr_next;
    s_axi_arvalid <= arvalid_next;
    s_axi_rready <= rready_next;
  end

  // the clk edge that raised s_axi_bvalid
  always @(negedge clk) begin : response_edges
    if (s_axi_bvalid === 1'b1 && !bvalid_before) bvalid_raised = clk_cycle;
    bvalid_before = s_axi_bvalid === 1'b1;
  end

  // core side: reset, source, framing, scoreboard

  always @(posedge clk) begin : core_monitor
    bit reset_effect;
    bit reset_start;
    bit handshake_held;
    bit beat_taken;
    bit record_taken;
    bit presenting;
    reset_effect = !rst_n_history[1];
    reset_start = reset_effect && rst_n_history[2];
    handshake_held = !rst_n_history[0] || reset_effect;
    if (!core_armed && handshake_held) core_armed = 1'b1;
    beat_taken = 1'b0;
    record_taken = 1'b0;

    if (clk_cycle > watchdog_limit) fail($sformatf("watchdog: the run passed %0d clk cycles", watchdog_limit));

    if (core_armed) begin
      if ($isunknown(ctu_in_ready) || $isunknown(split_out_valid)) fail($sformatf("ctu_in_ready (%b) or split_out_valid (%b) unknown after reset", ctu_in_ready, split_out_valid));
      if (handshake_held) begin
        if (ctu_in_ready || split_out_valid) fail("ctu_in_ready or split_out_valid high after the edge that sampled rst_n low");
        output_pending = 1'b0;
      end
      if (reset_start) begin
        expected.delete();
        record_position = 0;
        ctus_accepted = 0;
        ctus_completed = 0;
        frame_errors_expected = 0;
        frame_error_expected = 1'b0;
        frame_position = 0;
        frame_dropping = 1'b0;
        source_busy = 1'b0;
        flag_sure = 1'b0;
      end
      if (!handshake_held) begin
        beat_taken = ctu_in_valid && ctu_in_ready;
        record_taken = split_out_valid && split_out_ready;
        if (output_pending && (!split_out_valid || split_out_data !== output_pending_data))
          fail($sformatf("split_out_valid fell or split_out_data changed before the record was taken (held %h)", output_pending_data));
        output_pending = split_out_valid && !split_out_ready;
        output_pending_data = split_out_data;
      end
    end

    // accepted beat
    if (beat_taken) begin
      beats_accepted++;
      if (frame_dropping) begin
        if (ctu_in_last) begin
          frame_errors_expected++;
          frame_error_expected = 1'b1;
          frame_dropping = 1'b0;
          frame_position = 0;
        end
      end else begin
        if (frame_position == 0) begin
          beat0_cycle = clk_cycle;
          if (enable_clear_sure && clk_cycle >= enable_clear_from)
            fail($sformatf("beat 0 of %s accepted while ENABLE was clear", ctu_name(source_job.ctu)));
          if (halted_at(clk_cycle))
            fail($sformatf("beat 0 of %s accepted while HALT_ON_ERROR and FRAME_ERROR were set, %0d clk cycles after the beat that decided the drop",
                           ctu_name(source_job.ctu), clk_cycle - drop_cycle));
        end else if (halted_at(previous_beat_cycle) && previous_beat_cycle == clk_cycle - 1) begin
          fail($sformatf("beats %0d and %0d of %s accepted in consecutive cycles while the stream was halted",
                         frame_position - 1, frame_position, ctu_name(source_job.ctu)));
        end
        if (ctu_in_last) begin
          if (frame_position == BEATS - 1) begin
            expected.push_back('{ctu: source_job.ctu, sequence_number: ctus_accepted % 16384});
            ctus_accepted++;
            ctus_accepted_total++;
            last_beat_cycle = clk_cycle;
          end else begin
            frame_errors_expected++;
            frame_error_expected = 1'b1;
            note_drop();
          end
          frame_position = 0;
        end else if (frame_position == BEATS - 1) begin
          frame_dropping = 1'b1;
          note_drop();
        end else begin
          frame_position++;
        end
      end
      previous_beat_cycle = clk_cycle;
      source_beat++;
      if (source_beat == source_job.beats) source_busy = 1'b0;
    end

    // record taken
    if (record_taken) begin
      logic [63:0] want;
      records_taken++;
      if (expected.size() == 0) fail($sformatf("record %h with no CTU outstanding", split_out_data));
      else begin
        want = expected_record(expected[0].ctu, record_position, expected[0].sequence_number);
        checks++;
        if (split_out_data !== want)
          fail($sformatf("%s record %0d: got %h, expected %h (node %0d, depth %0d, last %0d, sequence %0d)",
                         ctu_name(expected[0].ctu), record_position, split_out_data, want, want[46:40], want[48:47], want[49], want[63:50]));
        if (want[46:40] == 7'd1) depth1_cycle = clk_cycle;
        record_position++;
        if (record_position == RECORDS) begin
          void'(expected.pop_front());
          record_position = 0;
          ctus_completed++;
          ctus_completed_total++;
          last_record_cycles.push_back(clk_cycle);
        end
      end
    end

    // next beat
    presenting = ctu_in_valid && !beat_taken && !reset_start;
    if (!source_busy && source_jobs.size() > 0)
      if (source_jobs[0].cost_shift < 0 || source_jobs[0].cost_shift == cost_shift_value) begin
        source_job = source_jobs.pop_front();
        source_busy = 1'b1;
        source_beat = 0;
        source_pause = source_job.hold;
        offer_cycle = 0;
      end
    if (!presenting) begin
      if (source_busy && source_pause == 0) begin
        ctu_in_valid <= 1'b1;
        ctu_in_data <= beat_data[source_job.ctu * BEATS + source_beat % BEATS];
        ctu_in_last <= source_beat == source_job.last_at;
        if (source_beat == 0) offer_cycle = clk_cycle + 1;
        if (source_job.gaps && draw(STREAM_SOURCE, 100) < source_gap_percent) source_pause = 1 + draw(STREAM_SOURCE, source_gap_longest);
      end else begin
        ctu_in_valid <= 1'b0;
        ctu_in_last <= 1'b0;
        if (source_pause > 0) source_pause--;
      end
    end

    split_out_ready <= !sink_hold && draw(STREAM_SINK, 100) < sink_ready_percent;
    if (clk_cycle == reset_from && reset_from > 0 && rst_n_next) begin
      rst_n_next = 1'b0;
    end
    if (clk_cycle == reset_until) rst_n_next = 1'b1;
    if (rst_n === 1'b0 && rst_n_history[0] === 1'b1) rst_n_low_edge = clk_cycle;
    rst_n_history = {rst_n_history[1:0], rst_n};
  end

  // axi side: reset, responses, readiness

  always @(posedge cfg_clk) begin : axi_monitor
    bit handshake_held;
    handshake_held = !cfg_rst_n_history[0] || !cfg_rst_n_history[1];
    if (!axi_armed && handshake_held) axi_armed = 1'b1;

    if (axi_armed) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail($sformatf("AXI awready, wready, arready, bvalid, rvalid (%b) unknown after reset", {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
      if (handshake_held) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("an AXI ready or valid output is high after the edge that sampled cfg_rst_n low");
        write_address_open = 1'b0;
        write_data_open = 1'b0;
        read_open = 1'b0;
        b_pending = 1'b0;
        r_pending = 1'b0;
      end else begin
        if (write_address_open && s_axi_awready) fail("s_axi_awready high before the B response was taken");
        if (write_data_open && s_axi_wready) fail("s_axi_wready high before the B response was taken");
        if (read_open && s_axi_arready) fail("s_axi_arready high before the R response was taken");
        if (b_pending && (!s_axi_bvalid || s_axi_bresp !== b_pending_response)) fail("s_axi_bvalid fell or s_axi_bresp changed before B was taken");
        if (r_pending && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_pending_value)) fail("s_axi_rvalid fell or R changed before it was taken");
        if (s_axi_bvalid) begin
          if (!(write_address_open && write_data_open)) fail("B response with no write outstanding");
          else if (cfg_cycle < write_complete_cycle + 2) fail("B response less than two cfg_clk cycles after the write was accepted");
          if ($isunknown(s_axi_bresp)) fail("s_axi_bresp unknown");
        end
        if (s_axi_rvalid) begin
          if (!read_open) fail("R response with no read outstanding");
          else if (cfg_cycle < read_accept_cycle + 2) fail("R response less than two cfg_clk cycles after the read was accepted");
          if ($isunknown({s_axi_rresp, s_axi_rdata})) fail("s_axi_rresp or s_axi_rdata unknown");
        end
        b_pending = s_axi_bvalid && !s_axi_bready;
        b_pending_response = s_axi_bresp;
        r_pending = s_axi_rvalid && !s_axi_rready;
        r_pending_value = {s_axi_rresp, s_axi_rdata};
        if (s_axi_bvalid && s_axi_bready) begin
          write_address_open = 1'b0;
          write_data_open = 1'b0;
        end
        if (s_axi_rvalid && s_axi_rready) read_open = 1'b0;
        if (s_axi_awvalid && s_axi_awready) begin
          write_address_open = 1'b1;
          write_complete_cycle = cfg_cycle;
        end
        if (s_axi_wvalid && s_axi_wready) begin
          write_data_open = 1'b1;
          write_complete_cycle = cfg_cycle;
        end
        if (s_axi_arvalid && s_axi_arready) begin
          read_open = 1'b1;
          read_accept_cycle = cfg_cycle;
        end
      end
    end
    cfg_rst_n_history = {cfg_rst_n_history[0], cfg_rst_n};
  end

  // tasks live in a class because Verilator copies a module-level task into every caller,
  // which made the bench too large to compile

  class bench;

    // clock alignment

    static task clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    // at a cfg_clk edge, or the next one
    static task sync_cfg();
      if (!(cfg_clk && clk && $realtime == rise_time)) @(posedge cfg_clk);
    endtask

    static task cfg_cycles(int count);
      sync_cfg();
      repeat (count) @(posedge cfg_clk);
    endtask

    // at a clk edge, or the next one
    static task sync_clk();
      if (!(clk && $realtime == rise_time)) @(posedge clk);
    endtask

    // core reset timed from a window acceptance
    static function void window_accepted();
      if (reset_offset >= 0) begin
        if (reset_offset == 0) begin
          rst_n_next = 1'b0;
        end
        reset_from = clk_cycle + reset_offset;
        reset_until = reset_from + reset_length;
        reset_offset = -1;
      end
    endfunction

    // axi master

    static task axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          input int order, input bit delays, output access_t result);
      int resets;
      int address_wait;
      int data_wait;
      int response_wait;
      int address_cycle;
      int data_cycle;
      bit address_done;
      bit data_done;
      result = '{response: DROPPED, data: 32'd0, accepted: 0, answered: 0};
      while (axi_write_busy) @(posedge cfg_clk);
      axi_write_busy = 1'b1;
      resets = cfg_resets;
      if (address[13:2] == CTRL[13:2]) begin
        enable_clear_sure = 1'b0;
        halt_sure = 1'b0;
      end
      if (address[13:2] == STATUS[13:2] && data[1] && strobe[0]) begin
        status_clear_busy = 1'b1;
        flag_sure = 1'b0;
      end
      address_wait = delays ? draw(STREAM_AXI, 4) : 0;
      data_wait = delays ? draw(STREAM_AXI, 4) : 0;
      response_wait = delays ? draw(STREAM_AXI, 4) : 0;
      address_cycle = 0;
      data_cycle = 0;
      address_done = 1'b0;
      data_done = 1'b0;
      fork
        begin
          if (order == DATA_FIRST) while (!data_done) @(negedge clk);
          repeat (address_wait) @(posedge cfg_clk);
          if (cfg_resets == resets) begin
            sync_cfg();
            awaddr_next = address;
            awvalid_next = 1'b1;
            if (response_wait == 0) bready_next = 1'b1;
            do @(posedge cfg_clk); while (s_axi_awready !== 1'b1 && cfg_resets == resets);
            if (!cfg_rst_n) resets = -1;
            address_cycle = clk_cycle;
            address_done = 1'b1;
            if (data_done && cfg_resets == resets && address > 14'h1FFF) window_accepted();
            sync_cfg();
            awvalid_next = 1'b0;
          end
          address_done = 1'b1;
        end
        begin
          if (order == ADDRESS_FIRST) while (!address_done) @(negedge clk);
          repeat (data_wait) @(posedge cfg_clk);
          if (cfg_resets == resets) begin
            sync_cfg();
            wdata_next = data;
            wstrb_next = strobe;
            wvalid_next = 1'b1;
            do @(posedge cfg_clk); while (s_axi_wready !== 1'b1 && cfg_resets == resets);
            if (!cfg_rst_n) resets = -1;
            data_cycle = clk_cycle;
            data_done = 1'b1;
            if (address_done && cfg_resets == resets && address > 14'h1FFF) window_accepted();
            sync_cfg();
            wvalid_next = 1'b0;
          end
          data_done = 1'b1;
        end
      join
      if (cfg_resets == resets) begin
        result.accepted = address_cycle > data_cycle ? address_cycle : data_cycle;
        if (response_wait > 0) begin
          repeat (response_wait) @(posedge cfg_clk);
          sync_cfg();
          bready_next = 1'b1;
        end
        while (cfg_resets == resets) begin
          @(posedge cfg_clk);
          if (s_axi_bvalid === 1'b1 && cfg_resets == resets) begin
            result.response = int'(s_axi_bresp);
            result.answered = clk_cycle;
            break;
          end
          if (clk_cycle - result.accepted > 20000) fail($sformatf("no B response to the write of %h", address));
        end
      end
      sync_cfg();
      bready_next = 1'b0;
      note_write(address, data, strobe, result);
      status_clear_busy = 1'b0;
      axi_write_busy = 1'b0;
    endtask

    static task axi_read(input logic [13:0] address, input bit delays, output access_t result);
      int resets;
      int address_wait;
      int response_wait;
      result = '{response: DROPPED, data: 32'd0, accepted: 0, answered: 0};
      while (axi_read_busy) @(posedge cfg_clk);
      axi_read_busy = 1'b1;
      resets = cfg_resets;
      address_wait = delays ? draw(STREAM_AXI, 4) : 0;
      response_wait = delays ? draw(STREAM_AXI, 4) : 0;
      repeat (address_wait) @(posedge cfg_clk);
      if (cfg_resets == resets) begin
        sync_cfg();
        araddr_next = address;
        arvalid_next = 1'b1;
        if (response_wait == 0) rready_next = 1'b1;
        do @(posedge cfg_clk); while (s_axi_arready !== 1'b1 && cfg_resets == resets);
        if (!cfg_rst_n) resets = -1;
        result.accepted = clk_cycle;
        if (cfg_resets == resets && address > 14'h1FFF) window_accepted();
        sync_cfg();
        arvalid_next = 1'b0;
      end
      if (cfg_resets == resets) begin
        if (response_wait > 0) begin
          repeat (response_wait) @(posedge cfg_clk);
          sync_cfg();
          rready_next = 1'b1;
        end
        while (cfg_resets == resets) begin
          @(posedge cfg_clk);
          if (s_axi_rvalid === 1'b1 && cfg_resets == resets) begin
            result.response = int'(s_axi_rresp);
            result.data = s_axi_rdata;
            result.answered = clk_cycle;
            break;
          end
          if (clk_cycle - result.accepted > 20000) fail($sformatf("no R response to the read of %h", address));
        end
      end
      sync_cfg();
      rready_next = 1'b0;
      note_read(address, result);
      axi_read_busy = 1'b0;
    endtask

    // response rules and bench state

    static function int register_index(logic [13:0] address);
      return int'(address[13:2]);
    endfunction

    static function void note_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobe, access_t result);
      int word;
      int lane;
      if (result.response == DROPPED) return;
      if (result.response != OKAY && result.response != SLVERR) fail($sformatf("write of %h answered with bresp %0d", address, result.response));
      if (address > 14'h1FFF) begin
        word = int'(address[12:4]);
        lane = int'(address[3:2]);
        if (result.answered - result.accepted > WINDOW_ANSWER_LIMIT)
          fail($sformatf("window write of %h answered after %0d clk cycles", address, result.answered - result.accepted));
        if (result.response == OKAY) device_image[word][32 * lane +: 32] = merge_lane(image_lane(word, lane), data, strobe);
        return;
      end
      case (register_index(address))
        1: begin
          check(result.response == OKAY, "write of CTRL answered SLVERR");
          if (strobe[0]) begin
            enable_value = data[0];
            halt_value = data[1];
          end
          enable_clear_sure = !enable_value;
          enable_clear_from = clk_cycle + 2;
          halt_sure = halt_value;
          halt_sure_from = clk_cycle + 1;
        end
        2: begin
          check(result.response == OKAY, "write of STATUS answered SLVERR");
          if (strobe[0] && data[1]) frame_error_expected = 1'b0;
        end
        3: begin
          check(result.response == OKAY, "write of COST_SHIFT answered SLVERR");
          if (strobe[0]) cost_shift_value = int'(data[3:0]);
        end
        default: check(result.response == SLVERR, $sformatf("write of read-only or unmapped address %h answered OKAY", address));
      endcase
    endfunction

    static function void note_read(logic [13:0] address, access_t result);
      if (result.response == DROPPED) return;
      if (result.response != OKAY && result.response != SLVERR) fail($sformatf("read of %h answered with rresp %0d", address, result.response));
      if (result.response == SLVERR) check(result.data == 32'd0, $sformatf("read of %h answered SLVERR with data %h", address, result.data));
      if (address > 14'h1FFF) begin
        if (result.answered - result.accepted > WINDOW_ANSWER_LIMIT)
          fail($sformatf("window read of %h answered after %0d clk cycles", address, result.answered - result.accepted));
      end else if (register_index(address) <= 5) begin
        check(result.response == OKAY, $sformatf("read of register %h answered SLVERR", address));
      end else begin
        check(result.response == SLVERR, $sformatf("read of unmapped address %h answered OKAY", address));
      end
    endfunction

    static task write_register(logic [13:0] address, logic [31:0] data);
      access_t result;
      axi_write(address, data, 4'hF, TOGETHER, 1'b0, result);
    endtask

    static task read_register(logic [13:0] address, output logic [31:0] data);
      access_t result;
      axi_read(address, 1'b0, result);
      data = result.data;
    endtask

    static task expect_register(logic [13:0] address, logic [31:0] want, logic [31:0] mask, string what);
      logic [31:0] data;
      read_register(address, data);
      check((data & mask) === (want & mask), $sformatf("%s reads %h, expected %h (mask %h)", what, data, want, mask));
    endtask

    static task set_enable(bit value);
      write_register(CTRL, {31'd0, value});
    endtask

    static task expect_registers(string when);
      expect_register(ID, {16'h4350, 8'h02, 8'(columns)}, 32'hFFFF_FFFF, {"ID ", when});
      expect_register(CTRL, {30'd0, halt_value, enable_value}, 32'hFFFF_FFFF, {"CTRL ", when});
      expect_register(COST_SHIFT, 32'(cost_shift_value), 32'hFFFF_FFFF, {"COST_SHIFT ", when});
    endtask

    // counters once the core is quiet
    static task expect_counters(string when);
      cfg_cycles(4);
      expect_register(STATUS, {30'd0, frame_error_expected, 1'b1}, 32'hFFFF_FFFF, {"STATUS ", when});
      expect_register(CTU_COUNT, 32'(ctus_completed), 32'hFFFF_FFFF, {"CTU_COUNT ", when});
      expect_register(FRAME_ERRORS, 32'(frame_errors_expected), 32'hFFFF_FFFF, {"FRAME_ERRORS ", when});
    endtask

    static task wait_idle(string when);
      logic [31:0] data;
      int start;
      start = clk_cycle;
      data = '0;
      while (!data[0]) begin
        read_register(STATUS, data);
        if (clk_cycle - start > 60000) fail({"STATUS.IDLE never set ", when});
      end
    endtask

    // weights

    static task write_lane(int word, int lane, logic [31:0] data, logic [3:0] strobe, int order, bit delays, output access_t result);
      axi_write(window_address(word, lane), data, strobe, order, delays, result);
    endtask

    static task read_lane(int word, int lane, bit delays, output access_t result);
      axi_read(window_address(word, lane), delays, result);
    endtask

    static task poke(int word, int lane, logic [3:0] strobe, int order, bit delays);
      access_t result;
      write_lane(word, lane, draw_word(STREAM_TEST), strobe, order, delays, result);
      check(result.response == OKAY, $sformatf("window write of word %0d lane %0d refused while idle", word, lane));
    endtask

    static task expect_word(int word, string when);
      access_t result;
      for (int lane = 0; lane < 4; lane++) begin
        read_lane(word, lane, 1'b0, result);
        check(result.response == OKAY, $sformatf("window read of word %0d lane %0d refused %s", word, lane, when));
        check(result.data === image_lane(word, lane),
              $sformatf("word %0d lane %0d reads %h, expected %h %s", word, lane, result.data, image_lane(word, lane), when));
      end
    endtask

    // word wholly old or wholly new
    static task settle_word(int word, logic [127:0] old, logic [127:0] new_word, bit must_be_new, string when);
      access_t result;
      logic [127:0] seen;
      for (int lane = 0; lane < 4; lane++) begin
        read_lane(word, lane, 1'b0, result);
        check(result.response == OKAY, $sformatf("window read of word %0d lane %0d refused %s", word, lane, when));
        seen[32 * lane +: 32] = result.data;
      end
      if (must_be_new) check(seen === new_word, $sformatf("word %0d is %h, expected the acknowledged %h %s", word, seen, new_word, when));
      else check(seen === old || seen === new_word, $sformatf("word %0d is %h, neither old %h nor new %h %s", word, seen, old, new_word, when));
      device_image[word] = seen;
    endtask

    static task load_image(int index);
      access_t result;
      bit was_enabled;
      bit needed;
      needed = 1'b0;
      for (int w = 0; w < WORDS; w++)
        if (!device_known[w] || device_image[w] !== image_data[index * WORDS + w]) needed = 1'b1;
      if (!needed) return;
      was_enabled = enable_value;
      if (enable_value) set_enable(1'b0);
      wait_idle("before the weight load");
      for (int w = 0; w < WORDS; w++)
        for (int lane = 0; lane < 4; lane++)
          if (!device_known[w] || image_lane(w, lane) !== image_data[index * WORDS + w][32 * lane +: 32]) begin
            write_lane(w, lane, image_data[index * WORDS + w][32 * lane +: 32], 4'hF, TOGETHER, 1'b0, result);
            check(result.response == OKAY, $sformatf("weight load: write of word %0d lane %0d refused", w, lane));
            if (!device_known[w]) device_image[w][32 * lane +: 32] = image_data[index * WORDS + w][32 * lane +: 32];
          end
      for (int w = 0; w < WORDS; w++) device_known[w] = 1'b1;
      if (was_enabled) set_enable(1'b1);
    endtask

    // stream jobs

    static task queue_ctu(int ctu, bit gaps);
      source_jobs.push_back('{ctu: ctu, beats: BEATS, last_at: BEATS - 1, cost_shift: ctu_cost_shift[ctu], gaps: gaps, hold: 0});
    endtask

    static task queue_beats(int ctu, int beats, int last_at, bit gaps);
      source_jobs.push_back('{ctu: ctu, beats: beats, last_at: last_at, cost_shift: -1, gaps: gaps, hold: 0});
    endtask

    // beat 0 offered hold cycles after the job before it ends
    static task queue_held(int ctu, int beats, int last_at, int hold);
      bit whole;
      whole = beats == BEATS && last_at == BEATS - 1;
      source_jobs.push_back('{ctu: ctu, beats: beats, last_at: last_at, cost_shift: whole ? ctu_cost_shift[ctu] : -1, gaps: 1'b0, hold: hold});
    endtask

    // until the last queued job has offered its beat 0 and one more edge has passed
    static task wait_offered(int limit, string what);
      int start;
      start = clk_cycle;
      while (!(source_jobs.size() == 0 && offer_cycle > 0 && clk_cycle > offer_cycle)) begin
        @(posedge clk);
        if (clk_cycle - start > limit) fail($sformatf("%s: beat 0 not offered within %0d clk cycles", what, limit));
      end
    endtask

    static task wait_completed(int count, int limit, string what);
      int start;
      start = clk_cycle;
      while (ctus_completed_total < count) begin
        @(posedge clk);
        if (clk_cycle - start > limit) fail($sformatf("%s: %0d of %0d CTUs completed after %0d clk cycles", what, ctus_completed_total, count, limit));
      end
    endtask

    static task wait_source_done(int limit, string what);
      int start;
      start = clk_cycle;
      while (source_busy || source_jobs.size() > 0) begin
        @(posedge clk);
        if (clk_cycle - start > limit) fail($sformatf("%s: the CTU stream stalled for %0d clk cycles", what, limit));
      end
    endtask

    static task wait_beats(int count, int limit, string what);
      int start;
      start = clk_cycle;
      while (beats_accepted < count) begin
        @(posedge clk);
        if (clk_cycle - start > limit) fail($sformatf("%s: beats not accepted within %0d clk cycles", what, limit));
      end
    endtask

    static task drain(string what);
      wait_source_done(200000, what);
      while (expected.size() > 0) begin
        int taken;
        taken = records_taken;
        clk_cycles(60000);
        if (records_taken == taken) fail($sformatf("%s: %s still owes records", what, ctu_name(expected[0].ctu)));
      end
    endtask

    // resets

    static task core_reset(int length);
      sync_clk();
      rst_n_next = 1'b0;
      clk_cycles(length);
      sync_clk();
      rst_n_next = 1'b1;
    endtask

    static task cfg_reset(int length);
      sync_cfg();
      cfg_rst_n_next = 1'b0;
      cfg_resets++;
      enable_value = 1'b0;
      halt_value = 1'b0;
      halt_sure = 1'b0;
      cost_shift_value = 0;
      enable_clear_sure = 1'b0;
      awvalid_next = 1'b0;
      wvalid_next = 1'b0;
      arvalid_next = 1'b0;
      repeat (length) @(posedge cfg_clk);
      sync_cfg();
      cfg_rst_n_next = 1'b1;
      enable_clear_sure = 1'b1;
      enable_clear_from = clk_cycle + 2;
    endtask

    static task both_resets(int core_length, int cfg_length);
      sync_cfg();
      fork
        core_reset(core_length);
        cfg_reset(cfg_length);
      join
    endtask

    // case files

    static function int count_lines(string path);
      int fd;
      int lines;
      string line;
      fd = $fopen(path, "r");
      if (fd == 0) return -1;
      lines = 0;
      while ($fgets(line, fd) > 0)
        if (line.len() > 1) lines++;
      $fclose(fd);
      return lines;
    endfunction

    static function void read_meta(string folder, int index);
      int fd;
      string line;
      int value;
      int count;
      int at;
      fd = $fopen({folder, "/meta.txt"}, "r");
      if (fd == 0) begin
        fail({"cannot open ", folder, "/meta.txt"});
        return;
      end
      case_ctus[index] = 0;
      if ($fgets(line, fd) <= 0 || $sscanf(line, "ctus %d", case_ctus[index]) != 1) fail({"bad first line in ", folder, "/meta.txt"});
      if ($fgets(line, fd) <= 0 || line.substr(0, 9) != "cost_shift") fail({"bad second line in ", folder, "/meta.txt"});
      $fclose(fd);
      count = 0;
      at = 10;
      while (at < line.len()) begin
        if (line[at] >= "0" && line[at] <= "9") begin
          value = 0;
          while (at < line.len() && line[at] >= "0" && line[at] <= "9") begin
            value = 10 * value + int'(line[at] - "0");
            at++;
          end
          if (case_first[index] + count < CTU_SLOTS) ctu_cost_shift[case_first[index] + count] = value;
          count++;
        end else begin
          at++;
        end
      end
      if (count != case_ctus[index]) fail($sformatf("%s/meta.txt gives %0d cost shifts for %0d CTUs", folder, count, case_ctus[index]));
    endfunction

    static task load_cases();
      int first;
      string folder;
      string path;
      first = 0;
      for (int c = 0; c < CASES; c++) begin
        folder = {case_root, "/", case_name[c]};
        case_first[c] = first;
        read_meta(folder, c);
        if (first + case_ctus[c] > CTU_SLOTS) fail("the cases hold more CTUs than the bench has room for");
        path = {folder, "/beats.hex"};
        if (count_lines(path) != BEATS * case_ctus[c]) fail($sformatf("%s holds %0d lines, expected %0d", path, count_lines(path), BEATS * case_ctus[c]));
        $readmemh(path, beat_data, first * BEATS, (first + case_ctus[c]) * BEATS - 1);
        path = {folder, "/records.hex"};
        if (count_lines(path) != RECORDS * case_ctus[c]) fail($sformatf("%s holds %0d lines, expected %0d", path, count_lines(path), RECORDS * case_ctus[c]));
        $readmemh(path, record_data, first * RECORDS, (first + case_ctus[c]) * RECORDS - 1);
        path = $sformatf("%s/weights_n%0d.hex", folder, columns);
        if (count_lines(path) != WORDS) fail($sformatf("%s holds %0d lines, expected %0d", path, count_lines(path), WORDS));
        $readmemh(path, image_data, c * WORDS, c * WORDS + WORDS - 1);
        for (int k = 0; k < case_ctus[c]; k++) begin
          ctu_case[first + k] = c;
          for (int r = 0; r < RECORDS; r++)
            if ($isunknown(record_data[(first + k) * RECORDS + r]) || record_data[(first + k) * RECORDS + r][63:50] != 14'(k))
              fail($sformatf("%s/records.hex line %0d does not carry sequence %0d", folder, k * RECORDS + r + 1, k));
        end
        first += case_ctus[c];
      end
    endtask

    // run start and end

    static task start_run(int core_length, int cfg_length);
      logic [31:0] id;
      fork
        begin
          clk_cycles(core_length);
          sync_clk();
          rst_n_next = 1'b1;
        end
        begin
          repeat (cfg_length) @(posedge cfg_clk);
          sync_cfg();
          cfg_rst_n_next = 1'b1;
        end
      join
      while (!(core_armed && axi_armed)) @(posedge clk);
      cfg_cycles(4);
      read_register(ID, id);
      check(id[31:8] == 24'h435002, $sformatf("ID reads %h, expected 435002NN", id));
      columns = int'(id[7:0]);
      check(columns >= 3 && columns <= 5, $sformatf("ID gives MAC_COLUMNS %0d, expected 3 to 5", columns));
      $display("test %s, seed %0d, MAC_COLUMNS %0d", test_name, seed, columns);
      load_cases();
      expect_registers("after reset");
      expect_counters("after reset");
    endtask

    static task finish_run();
      drain("end of run");
      expect_counters("at the end of the run");
      if (checks < 10 || ctus_completed_total == 0) fail($sformatf("only %0d checks and %0d CTUs", checks, ctus_completed_total));
      $display("checks %0d, CTUs %0d, records %0d, clk cycles %0d", checks, ctus_completed_total, records_taken, clk_cycle);
      $display("BENCH PASS");
      $finish;
    endtask

    // tests

    static task test_workload();
      int first;
      int count;
      int completed;
      int span;
      int ctu_cycles;
      first = case_first[WORKLOAD];
      count = case_ctus[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);
      completed = ctus_completed_total;
      for (int k = 0; k < count; k++) queue_ctu(first + k, 1'b0);
      wait_completed(completed + count, 60000 * count, "workload");
      span = last_record_cycles[completed + count - 1] - last_record_cycles[completed];
      ctu_cycles = (span + (count - 1) / 2) / (count - 1);
      $display("FIGURE ctu_cycles %0d", ctu_cycles);
      $display("FIGURE mac_columns %0d", columns);
      check(ctu_cycles <= 36760, $sformatf("%0d cycles a CTU, over the 4K60 limit of 36760", ctu_cycles));
      check(ctu_cycles * columns <= 108000, $sformatf("%0d cycles a CTU at %0d columns, over 108000 / N", ctu_cycles, columns));
    endtask

    static task test_stalls();
      int completed;
      source_gap_percent = 30;
      source_gap_longest = 6;
      stall_driver_on = 1'b1;
      load_image(EXTREMES);
      set_enable(1'b1);
      completed = ctus_completed_total;
      for (int k = 0; k < case_ctus[EXTREMES]; k++) queue_ctu(case_first[EXTREMES] + k, 1'b1);
      wait_completed(completed + case_ctus[EXTREMES], 80000 * case_ctus[EXTREMES], "stalls, extremes");
      load_image(WORKLOAD);
      completed = ctus_completed_total;
      for (int k = 0; k < 2; k++) queue_ctu(case_first[WORKLOAD] + k, 1'b1);
      wait_completed(completed + 2, 160000, "stalls, workload");
      stall_driver_on = 1'b0;
      sink_ready_percent = 100;
    endtask

    // a read sees only a write accepted before it
    static task race_read_write(logic [13:0] address, logic [31:0] data, int offset, logic [31:0] old_value, logic [31:0] new_value,
                                   output bit same_cycle);
      access_t written;
      access_t read;
      sync_cfg();
      fork
        begin
          if (offset < 0) cfg_cycles(-offset);
          axi_write(address, data, 4'hF, TOGETHER, 1'b0, written);
        end
        begin
          if (offset > 0) cfg_cycles(offset);
          axi_read(address, 1'b0, read);
        end
      join
      check(written.response == OKAY && read.response == OKAY, $sformatf("racing accesses to %h refused", address));
      same_cycle = read.accepted == written.accepted;
      if (read.accepted <= written.accepted)
        check(read.data === old_value, $sformatf("read of %h accepted with or before the write returned %h, expected the old %h", address, read.data, old_value));
      else
        check(read.data === new_value, $sformatf("read of %h accepted after the write returned %h, expected the new %h", address, read.data, new_value));
    endtask

    static task test_axi();
      access_t result;
      access_t refused;
      logic [31:0] data;
      logic [31:0] old;
      logic [31:0] value;
      logic [3:0] strobe;
      bit same_cycle;
      int same_cycles;
      int word;
      int lane;
      int completed;
      logic [13:0] unmapped [6];

      // address decoding
      for (int a = 0; a < 4; a++) expect_register(14'(a), {16'h4350, 8'h02, 8'(columns)}, 32'hFFFF_FFFF, "ID with low address bits set");
      unmapped = '{14'h0018, 14'h001C, 14'h0040, 14'h0FFC, 14'h1000, 14'h1FFC};
      for (int i = 0; i < 6; i++) begin
        axi_read(unmapped[i], 1'b1, result);
        axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, 1'b1, result);
      end
      axi_write(ID, 32'h0, 4'hF, TOGETHER, 1'b0, result);
      axi_write(CTU_COUNT, 32'hFFFF_FFFF, 4'hF, ADDRESS_FIRST, 1'b1, result);
      axi_write(FRAME_ERRORS, 32'hFFFF_FFFF, 4'hF, DATA_FIRST, 1'b1, result);
      expect_registers("after refused writes");
      expect_counters("after refused writes");

      // read-write registers and strobes
      axi_write(CTRL, 32'hFFFF_FFFF, 4'hF, TOGETHER, 1'b0, result);
      expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after writing all ones");
      axi_write(CTRL, 32'h0, 4'hE, ADDRESS_FIRST, 1'b1, result);
      expect_register(CTRL, 32'h3, 32'hFFFF_FFFF, "CTRL after a write without strobe 0");
      axi_write(CTRL + 14'h2, 32'h0, 4'h1, DATA_FIRST, 1'b1, result);
      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a write to its address plus 2");
      axi_write(COST_SHIFT, 32'hFFFF_FFFF, 4'hF, TOGETHER, 1'b0, result);
      expect_register(COST_SHIFT, 32'hF, 32'hFFFF_FFFF, "COST_SHIFT after writing all ones");
      axi_write(COST_SHIFT, 32'h0505_0505, 4'hE, TOGETHER, 1'b1, result);
      expect_register(COST_SHIFT, 32'hF, 32'hFFFF_FFFF, "COST_SHIFT after a write without strobe 0");
      for (int i = 0; i < 24; i++) begin
        value = draw_word(STREAM_TEST);
        strobe = 4'(draw(STREAM_TEST, 16));
        axi_write(COST_SHIFT, value, strobe, draw(STREAM_TEST, 3), 1'b1, result);
        axi_read(COST_SHIFT, 1'b1, result);
        check(result.data === 32'(cost_shift_value), $sformatf("COST_SHIFT reads %h after a write of %h with strobes %b, expected %h",
                                                              result.data, value, strobe, cost_shift_value));
      end

      // register read and write racing
      same_cycles = 0;
      for (int offset = -2; offset <= 3; offset++) begin
        old = 32'(cost_shift_value);
        value = 32'((cost_shift_value + 5 + offset) % 16);
        race_read_write(COST_SHIFT, value, offset, old, value, same_cycle);
        same_cycles += same_cycle;
      end
      check(same_cycles > 0, "no register read was accepted in the same cycle as a write");

      // sticky FRAME_ERROR, write 1 to clear
      set_enable(1'b1);
      queue_beats(case_first[WORKLOAD], 3, 2, 1'b0);
      wait_source_done(20000, "short CTU");
      set_enable(1'b0);
      clk_cycles(16);
      check(frame_errors_expected == 1, "the short CTU was not counted as a framing error by the bench");
      expect_counters("after a short CTU");
      axi_write(STATUS, 32'h2, 4'hE, TOGETHER, 1'b0, result);
      axi_write(STATUS, 32'hFFFF_FFFD, 4'hF, TOGETHER, 1'b0, result);
      expect_counters("after STATUS writes that must not clear FRAME_ERROR");
      axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, result);
      expect_counters("after FRAME_ERROR was cleared");

      // whole image read back
      load_image(WORKLOAD);
      for (int w = 0; w < WORDS; w++) expect_word(w, "in the read-back of the image");

      // lanes and strobes
      poke(17, 3, 4'hF, TOGETHER, 1'b0);
      expect_word(17, "after a write of lane 3 alone");
      poke(300, 1, 4'hF, ADDRESS_FIRST, 1'b0);
      expect_word(300, "after a write of lane 1 alone");
      for (int l = 3; l >= 0; l--) poke(40, l, 4'hF, TOGETHER, 1'b0);
      expect_word(40, "after writes in descending lane order");
      for (int l = 3; l >= 0; l--) poke(400, l, 4'hF, DATA_FIRST, 1'b1);
      expect_word(400, "after writes in descending lane order");
      poke(41, 2, 4'b0011, TOGETHER, 1'b0);
      expect_word(41, "after a write with strobes 0011");
      poke(401, 0, 4'b0011, TOGETHER, 1'b0);
      expect_word(401, "after a write with strobes 0011");
      poke(402, 2, 4'b0000, TOGETHER, 1'b0);
      expect_word(402, "after a write with no strobe");

      // isolated accesses and bursts
      for (int m = 0; m < 2; m++) begin
        int base;
        base = m == 0 ? 60 : 320;
        poke(base, 0, 4'hF, TOGETHER, 1'b0);
        clk_cycles(20);
        read_lane(base, 0, 1'b0, result);
        check(result.response == OKAY && result.data === image_lane(base, 0), $sformatf("isolated read of word %0d returned %h", base, result.data));
        clk_cycles(20);
        base += 1;
        for (int b = 0; b < 3; b++) begin
          int length;
          length = b == 0 ? 1 : b + 3;
          for (int w = base; w < base + length; w++)
            for (int l = 0; l < 4; l++) poke(w, l, 4'hF, TOGETHER, 1'b0);
          for (int w = base; w < base + length; w++)
            for (int l = 0; l < 4; l++) begin
              read_lane(w, l, 1'b0, result);
              check(result.response == OKAY && result.data === image_lane(w, l),
                    $sformatf("burst of %0d: word %0d lane %0d reads %h, expected %h", length, w, l, result.data, image_lane(w, l)));
            end
          for (int w = base; w < base + length; w++) poke(w, 0, 4'hF, TOGETHER, 1'b0);
          clk_cycles(10);
          for (int w = base; w < base + length; w++) expect_word(w, $sformatf("after a burst of %0d lane-0 writes", length));
          base += length;
        end
      end

      // random lanes, strobes and orders
      for (int i = 0; i < 48; i++) begin
        word = draw(STREAM_TEST, 2) == 0 ? 100 + draw(STREAM_TEST, 4) : 460 + draw(STREAM_TEST, 4);
        lane = draw(STREAM_TEST, 4);
        if (draw(STREAM_TEST, 3) == 0) begin
          read_lane(word, lane, 1'b1, result);
          check(result.response == OKAY && result.data === image_lane(word, lane),
                $sformatf("word %0d lane %0d reads %h, expected %h", word, lane, result.data, image_lane(word, lane)));
        end else begin
          poke(word, lane, 4'(draw(STREAM_TEST, 16)), draw(STREAM_TEST, 3), 1'b1);
        end
      end
      for (int w = 100; w < 104; w++) expect_word(w, "after random writes");
      for (int w = 460; w < 464; w++) expect_word(w, "after random writes");

      // window read and write racing
      same_cycles = 0;
      for (int offset = -2; offset <= 3; offset++) begin
        word = offset < 1 ? 8 : 270;
        lane = (offset + 2) % 4;
        old = image_lane(word, lane);
        value = draw_word(STREAM_TEST);
        race_read_write(window_address(word, lane), value, offset, old, value, same_cycle);
        same_cycles += same_cycle;
      end
      check(same_cycles > 0, "no window read was accepted in the same cycle as a window write");

      // window refused while ENABLE is set
      set_enable(1'b1);
      clk_cycles(4);
      read_lane(3, 1, 1'b0, refused);
      check(refused.response == SLVERR, "window read answered OKAY while ENABLE was set");
      old = draw_word(STREAM_TEST);
      write_lane(290, 2, old, 4'hF, TOGETHER, 1'b0, refused);
      check(refused.response == SLVERR, "window write answered OKAY while ENABLE was set");
      set_enable(1'b0);
      expect_word(290, "after a write refused while ENABLE was set");

      // window refused while a CTU runs
      load_image(WORKLOAD);
      set_enable(1'b1);
      completed = ctus_completed_total;
      queue_ctu(case_first[WORKLOAD], 1'b0);
      wait_beats(beats_accepted + 100, 20000, "CTU under window accesses");
      set_enable(1'b0);
      read_lane(0, 0, 1'b1, refused);
      check(refused.response == SLVERR, "window read answered OKAY while a CTU was received");
      write_lane(0, 0, ~image_lane(0, 0), 4'hF, TOGETHER, 1'b1, refused);
      check(refused.response == SLVERR, "window write answered OKAY while a CTU was received");
      wait_source_done(20000, "CTU under window accesses");
      clk_cycles(1000);
      expect_register(STATUS, 32'h0, 32'h1, "STATUS.IDLE while a CTU is processed");
      read_lane(256, 3, 1'b1, refused);
      check(refused.response == SLVERR, "window read answered OKAY while a CTU was processed");
      write_lane(300, 3, ~image_lane(300, 3), 4'hF, DATA_FIRST, 1'b1, refused);
      check(refused.response == SLVERR, "window write answered OKAY while a CTU was processed");
      wait_completed(completed + 1, 60000, "CTU under window accesses");
      wait_idle("after the CTU");
      expect_word(0, "after refused writes");
      expect_word(300, "after refused writes");

      // window write as a CTU received with ENABLE clear lands in the store
      store_race(24, 33);
    endtask

    static task test_framing();
      int first;
      int errors;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);

      // last early, on beat 0, late, missing
      errors = 0;
      for (int step = 0; step < 5; step++) begin
        source_gap_percent = step == 2 ? 20 : 0;
        source_gap_longest = 3;
        case (step)
          0: queue_beats(first + 1, 1001, 1000, 1'b1);
          1: queue_beats(first + 2, 1, 0, 1'b1);
          2: queue_beats(first + 3, BEATS + 2, BEATS + 1, 1'b1);
          3: begin
            queue_beats(first + 1, BEATS, -1, 1'b1);
            queue_beats(first + 2, BEATS, BEATS - 1, 1'b1);
          end
          default: queue_beats(first + 3, BEATS - 1, BEATS - 2, 1'b1);
        endcase
        errors++;
        wait_source_done(40000, "framing");
        check(frame_errors_expected == errors, $sformatf("framing step %0d: the bench expected %0d errors, counted %0d", step, errors, frame_errors_expected));
        cfg_cycles(4);
        expect_register(FRAME_ERRORS, 32'(errors), 32'hFFFF_FFFF, $sformatf("FRAME_ERRORS after framing step %0d", step));
        expect_register(STATUS, 32'h2, 32'h2, $sformatf("STATUS.FRAME_ERROR after framing step %0d", step));
        queue_ctu(first + step % 4, 1'b1);
        if (step == 1) begin
          access_t result;
          axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, result);
          expect_register(STATUS, 32'h0, 32'h2, "STATUS.FRAME_ERROR after it was cleared");
        end
      end

      // back to back
      queue_ctu(first, 1'b0);
      queue_ctu(first + 1, 1'b0);
      drain("framing");

      // STATUS read behind a clearing write
      clear_read();
    endtask

    // A STATUS read accepted at the edge that raises the bvalid of a write that
    // clears FRAME_ERROR, with a one-beat CTU dropped so that the core sets the
    // flag at the clk edge that the clear acts on. The read must show the flag
    // as the clear leaves it, whether it was set before or not. In a second
    // pass a core reset is first sampled at that same edge: it clears the flag
    // at the clear's edge, where the drop's set never lands, so the read shows
    // the flag clear.
    static task clear_read();
      int ctu;
      int start;
      int lands;
      int raised;
      int drops;
      int completed;
      int length;
      bit flag_after;
      access_t written;
      access_t read;
      ctu = case_first[WORKLOAD];
      load_image(WORKLOAD);
      if (!enable_value || halt_value) set_control(1'b0, 1'b1);
      wait_idle("before the clearing reads");

      // clk edges from the start of a write to its bvalid
      sync_cfg();
      start = clk_cycle;
      clear_frame_error();
      lands = bvalid_raised - start;
      expect_counters("before the clearing reads");

      for (int with_reset = 0; with_reset < 2; with_reset++)
        for (int set_before = 1; set_before >= 0; set_before--) begin
          if (set_before == 1) begin
            queue_beats(ctu + 3, 1, 0, 1'b0);
            wait_source_done(2000, "drop before a clearing read");
          end
          expect_counters($sformatf("before the clearing read, FRAME_ERROR %0d, core reset %0d", set_before, with_reset));
          drops = drops_decided;
          length = set_before == 1 ? 4 : 8;
          rst_n_low_edge = -1;
          sync_cfg();
          start = clk_cycle;
          fork
            axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, written);
            begin
              while (clk_cycle < start + lands - 3) @(posedge clk);
              @(negedge clk);
              queue_beats(ctu + set_before, 1, 0, 1'b0);
            end
            begin
              while (clk_cycle < start + lands - 2) @(posedge clk);
              axi_read(STATUS, 1'b0, read);
            end
            if (with_reset == 1) begin
              // rst_n changes at the falling edge after this one, so it is
              // first sampled low at the edge that raises bvalid
              while (clk_cycle < start + lands - 1) @(posedge clk);
              rst_n_next = 1'b0;
              repeat (length) @(posedge clk);
              rst_n_next = 1'b1;
            end
          join
          raised = bvalid_raised;
          check(written.response == OKAY && written.accepted == raised - 2,
                $sformatf("clearing read: STATUS write accepted at clk edge %0d, bvalid raised at %0d", written.accepted, raised));
          check(drops_decided == drops + 1 && drop_edges[drops] == raised - 1,
                $sformatf("clearing read: one-beat CTU accepted at clk edge %0d, expected %0d", drops_decided > drops ? drop_edges[drops] : -1, raised - 1));
          check(read.accepted == raised, $sformatf("clearing read: STATUS read accepted at clk edge %0d, expected %0d", read.accepted, raised));
          if (with_reset == 1)
            check(rst_n_low_edge == raised, $sformatf("clearing read: rst_n first sampled low at clk edge %0d, expected %0d", rst_n_low_edge, raised));
          else
            check(rst_n_low_edge == -1, $sformatf("clearing read: rst_n sampled low at clk edge %0d without a core reset", rst_n_low_edge));

          // The clear acts one edge after bvalid, at raised + 1. A core reset
          // first sampled at raised clears the flag at raised + 1 and no set
          // lands there; without it the set two edges after the dropping beat
          // wins over the clear.
          if (with_reset == 1) flag_after = 1'b0;
          else flag_after = drop_edges[drops] + 2 >= raised + 1;
          if (with_reset == 0) begin
            if (flag_after) frame_error_expected = 1'b1;
            check(read.response == OKAY && read.data === {30'd0, flag_after, 1'b1},
                  $sformatf("STATUS read accepted at clk edge %0d, after a write that clears FRAME_ERROR (set before: %0d) at %0d and a drop that sets it there, reads %h, expected %h",
                            read.accepted, set_before, raised + 1, read.data, {30'd0, flag_after, 1'b1}));
          end else begin
            check(read.response == OKAY && read.data[1] === flag_after,
                  $sformatf("STATUS read accepted at clk edge %0d, after a write that clears FRAME_ERROR (set before: %0d) at %0d, a drop that would set it there and a core reset first sampled at %0d, reads %h, expected FRAME_ERROR %0d",
                            read.accepted, set_before, raised + 1, rst_n_low_edge, read.data, flag_after));
            check(frame_error_expected == 1'b0 && frame_errors_expected == 0 && ctus_completed == 0,
                  "clearing read: the bench kept core state over the core reset");
          end
          expect_counters($sformatf("after the clearing read, FRAME_ERROR %0d before, core reset %0d", set_before, with_reset));
          clear_frame_error();
          expect_counters("after FRAME_ERROR was cleared again");
        end

      completed = ctus_completed_total;
      queue_ctu(ctu + 2, 1'b0);
      wait_completed(completed + 1, 60000, "CTU after the clearing reads");
    endtask

    static task test_enable();
      int first;
      int completed;
      int accepted;
      access_t result;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);

      // ENABLE cleared and set mid-CTU
      completed = ctus_completed_total;
      accepted = ctus_accepted_total;
      queue_ctu(first, 1'b0);
      wait_beats(beats_accepted + 1000, 20000, "first CTU");
      expect_register(STATUS, 32'h0, 32'h1, "STATUS.IDLE while a CTU is received");
      set_enable(1'b0);
      clk_cycles(30);
      set_enable(1'b1);

      // ENABLE cleared while processing
      queue_ctu(first + 1, 1'b0);
      while (!(ctus_accepted_total == accepted + 2)) @(posedge clk);
      set_enable(1'b0);
      queue_ctu(first + 2, 1'b0);
      wait_completed(completed + 2, 80000, "CTUs under ENABLE changes");
      clk_cycles(1500);
      check(source_busy && source_beat == 0 && ctu_in_valid, "the third CTU did not wait at beat 0 while ENABLE was clear");
      expect_register(STATUS, 32'h1, 32'h1, "STATUS.IDLE with a CTU waiting at beat 0");

      // ENABLE set with a CTU waiting
      axi_write(CTRL, 32'h1, 4'hF, TOGETHER, 1'b0, result);
      clk_cycles(8);
      check(beat0_cycle > result.accepted && beat0_cycle <= result.answered + 4,
            $sformatf("beat 0 accepted %0d clk cycles after the B response that set ENABLE", beat0_cycle - result.answered));
      wait_completed(completed + 3, 60000, "CTU after ENABLE set");

      // COST_SHIFT written mid-CTU
      load_image(SHIFTS);
      check(ctu_cost_shift[case_first[SHIFTS]] != ctu_cost_shift[case_first[SHIFTS] + 1], "the shifts case uses one cost shift twice");
      source_gap_percent = 50;
      source_gap_longest = 3;
      completed = ctus_completed_total;
      queue_ctu(case_first[SHIFTS], 1'b1);
      queue_ctu(case_first[SHIFTS] + 1, 1'b1);
      while (!(source_busy && source_job.ctu == case_first[SHIFTS] && source_beat >= BEATS - 240)) @(posedge clk);
      write_register(COST_SHIFT, 32'(ctu_cost_shift[case_first[SHIFTS] + 1]));
      check(source_busy && source_job.ctu == case_first[SHIFTS], "the COST_SHIFT write did not land within the first CTU");
      wait_completed(completed + 2, 100000, "shifts");

      // one CTU, idle, another
      queue_ctu(first + 3, 1'b0);
      wait_completed(completed + 3, 60000, "CTU before idle");
      clk_cycles(3000);
      expect_counters("after a long idle");
      queue_ctu(first, 1'b0);
      wait_completed(completed + 4, 60000, "CTU after idle");

      // COST_SHIFT written as beat 0 arrives
      shift_at_write();
    endtask

    // window access around the ENABLE write
    static task test_enable_race();
      int first;
      int completed;
      int read_word;
      int write_word;
      int lane;
      int granted;
      logic [31:0] value;
      access_t read;
      access_t written;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      granted = 0;
      for (int offset = -2; offset <= 6; offset++) begin
        completed = ctus_completed_total;
        read_word = offset % 2 == 0 ? 0 : 256;
        write_word = offset % 2 == 0 ? 255 : 511;
        lane = (offset + 2) % 4;
        value = draw_word(STREAM_TEST);
        queue_ctu(first + (offset + 2) % case_ctus[WORKLOAD], 1'b0);
        while (!(source_busy && source_beat == 0 && ctu_in_valid)) @(posedge clk);
        clk_cycles(8);
        sync_cfg();
        fork
          begin
            cfg_cycles(2);
            set_enable(1'b1);
          end
          begin
            cfg_cycles(2 + offset);
            read_lane(read_word, lane, 1'b0, read);
          end
          begin
            cfg_cycles(2 + offset);
            write_lane(write_word, lane, value, 4'hF, TOGETHER, 1'b0, written);
          end
        join
        if (read.response == OKAY) begin
          granted++;
          check(read.data === image_lane(read_word, lane),
                $sformatf("offset %0d: word %0d lane %0d reads %h, expected %h", offset, read_word, lane, read.data, image_lane(read_word, lane)));
        end
        if (written.response == OKAY) granted++;
        wait_completed(completed + 1, 60000, $sformatf("CTU with a window access at offset %0d", offset));
        set_enable(1'b0);
        wait_idle("after the CTU");
        expect_word(write_word, $sformatf("after the write at offset %0d answered %0d", offset, written.response));
      end
      $display("window accesses granted around the ENABLE write: %0d of 18", granted);
      clear_race();
    endtask

    // ENABLE set and cleared at once while beat 0 arrives. A weight write follows
    // the clearing write, and a window read is accepted while the clearing write
    // is in flight. Once beat 0 is in, nothing decided after ENABLE rose may be
    // granted, and a write granted to a held CTU is undone before the CTU runs.
    static task clear_race();
      int ctu;
      int word;
      int lane;
      int start;
      int lands;
      int beats;
      int completed;
      int started;
      int held;
      int last_start;
      int read_checks;
      logic [31:0] old;
      access_t raised;
      access_t cleared;
      access_t written;
      access_t read;

      // clk cycles from the start to the clearing write's response
      sync_cfg();
      start = clk_cycle;
      set_enable(1'b1);
      axi_write(CTRL, 32'h0, 4'hF, TOGETHER, 1'b0, cleared);
      lands = cleared.answered - start;
      wait_idle("before the clearing races");

      // beat 0 offered at clk offsets around that response. An offer at -2 is
      // taken on ENABLE's last cycle, and is repeated with the read at each wait.
      started = 0;
      held = 0;
      last_start = -lands;
      read_checks = 0;
      for (int offset = -6; offset <= 2; offset++)
        for (int read_wait = 0; read_wait < (offset == -2 ? 6 : 1); read_wait++) begin
          ctu = case_first[WORKLOAD] + (offset + 6 + read_wait) % case_ctus[WORKLOAD];
          word = (offset + read_wait) % 2 == 0 ? 0 : 256;
          lane = (offset + 6 + read_wait) % 4;
          old = image_lane(word, lane);
          beats = beats_accepted;
          completed = ctus_completed_total;
          sync_cfg();
          start = clk_cycle;
          fork
            begin
              axi_write(CTRL, 32'h1, 4'hF, TOGETHER, 1'b0, raised);
              axi_write(CTRL, 32'h0, 4'hF, TOGETHER, 1'b0, cleared);
              write_lane(word, lane, ~old, 4'hF, TOGETHER, 1'b0, written);
            end
            begin
              cfg_cycles(read_wait + 1);
              read_lane(word ^ 1, lane, 1'b0, read);
            end
            begin
              while (clk_cycle < start + lands + offset) @(posedge clk);
              queue_ctu(ctu, 1'b0);
            end
          join
          clk_cycles(8);
          if (read.response == OKAY)
            check(read.data === image_lane(word ^ 1, lane), $sformatf("offset %0d: word %0d lane %0d reads %h, expected %h",
                                                                      offset, word ^ 1, lane, read.data, image_lane(word ^ 1, lane)));

          if (beats_accepted > beats) begin
            started++;
            if (beat0_cycle - cleared.answered > last_start) last_start = beat0_cycle - cleared.answered;
            check(written.response == SLVERR,
                  $sformatf("offset %0d: weight write granted %0d clk cycles after beat 0 was accepted", offset, written.accepted - beat0_cycle));
            if (read.accepted >= raised.answered) begin
              read_checks++;
              check(read.response == SLVERR,
                    $sformatf("offset %0d, read wait %0d: window read granted with beat 0 accepted %0d clk cycles before the clearing response",
                              offset, read_wait, cleared.answered - beat0_cycle));
            end
            wait_completed(completed + 1, 60000, $sformatf("CTU started as ENABLE was cleared, offset %0d", offset));
            wait_idle("after a clearing race");
            expect_word(word, $sformatf("after the write refused at offset %0d", offset));
          end else begin
            held++;
            check(written.response == OKAY, $sformatf("offset %0d: weight write refused with the CTU held at beat 0", offset));
            check(source_busy && source_beat == 0 && ctu_in_valid, $sformatf("offset %0d: the CTU is not waiting at beat 0", offset));
            write_lane(word, lane, old, 4'hF, TOGETHER, 1'b0, written);
            check(written.response == OKAY, $sformatf("offset %0d: the old weight was not written back", offset));
            set_enable(1'b1);
            wait_completed(completed + 1, 60000, $sformatf("CTU held over a weight write, offset %0d", offset));
            set_enable(1'b0);
            wait_idle("after a clearing race");
          end
        end

      // beat 0 on the first cycle after the clearing edge is ENABLE's last
      $display("clearing races: %0d CTUs started, %0d held, last beat 0 %0d clk cycles before the response, %0d reads judged",
               started, held, -last_start, read_checks);
      check(started > 0 && held > 0, "the clearing races never split between a started and a held CTU");
      check(last_start < 0, $sformatf("beat 0 accepted %0d clk cycles after ENABLE was cleared", last_start + 2));
      check(last_start == -1, $sformatf("no clearing race took beat 0 on ENABLE's last cycle, the latest came %0d clk cycles before the response", -last_start));
      check(read_checks > 0, "no window read of the clearing races was judged");
    endtask

    // A CTU whose ENABLE is cleared after beat 0 lands in the store with the
    // engine idle, which starts it one cycle later. A window write taken in
    // that cycle must be refused like any other while a CTU is received.
    static task store_race(int first_delay, int last_delay);
      int word;
      int lane;
      int completed;
      logic [31:0] old;
      access_t written;
      for (int delay = first_delay; delay <= last_delay; delay++) begin
        word = delay % 2 == 0 ? 7 : 263;
        lane = delay % 4;
        old = image_lane(word, lane);
        completed = ctus_completed_total;
        set_enable(1'b1);
        queue_ctu(case_first[WORKLOAD] + delay % case_ctus[WORKLOAD], 1'b0);
        wait_beats(beats_accepted + 1, 2000, "store race");
        set_enable(1'b0);
        while (!(source_busy && source_beat >= BEATS - 16)) @(posedge clk);
        repeat (delay) @(posedge clk);
        write_lane(word, lane, ~old, 4'hF, TOGETHER, 1'b0, written);
        check(written.response == SLVERR, $sformatf("delay %0d: window write granted %0d clk cycles after the last beat of a CTU",
                                                    delay, written.accepted - last_beat_cycle));
        wait_completed(completed + 1, 60000, $sformatf("CTU of the store race at delay %0d", delay));
        wait_idle("after a store race");
      end
      expect_word(7, "after the store races");
      expect_word(263, "after the store races");
    endtask

    // COST_SHIFT written as beat 0 arrives. A beat 0 taken at the first clk
    // edge after the edge that raises bvalid keeps the old shift, and one taken
    // an edge later has the new one. The shifts case gives the records of both.
    static task shift_at_write();
      int low;
      int high;
      int start;
      int lands;
      int raised;
      int beats;
      int completed;
      int offset;
      int old_ctu;
      int new_ctu;
      int ctu;
      access_t result;
      low = case_first[SHIFTS];
      high = low + 1;
      check(ctu_cost_shift[low] != ctu_cost_shift[high], "the shifts case uses one cost shift twice");
      load_image(SHIFTS);
      set_enable(1'b1);
      write_register(COST_SHIFT, 32'(ctu_cost_shift[low]));
      wait_idle("before the COST_SHIFT write races");

      // clk edges from the start of a write to its bvalid
      sync_cfg();
      start = clk_cycle;
      write_register(COST_SHIFT, 32'(ctu_cost_shift[low]));
      lands = bvalid_raised - start;

      for (int trial = 0; trial < 3; trial++) begin
        offset = trial < 2 ? 1 : 2;
        old_ctu = trial == 1 ? high : low;
        new_ctu = trial == 1 ? low : high;
        ctu = offset == 1 ? old_ctu : new_ctu;
        check(cost_shift_value == ctu_cost_shift[old_ctu], $sformatf("COST_SHIFT race %0d: the bench holds shift %0d before the write", trial, cost_shift_value));
        wait_idle("before a COST_SHIFT write race");
        beats = beats_accepted;
        completed = ctus_completed_total;
        sync_cfg();
        start = clk_cycle;
        fork
          axi_write(COST_SHIFT, 32'(ctu_cost_shift[new_ctu]), 4'hF, TOGETHER, 1'b0, result);
          begin
            while (clk_cycle < start + lands + offset - 2) @(posedge clk);
            @(negedge clk);
            queue_beats(ctu, BEATS, BEATS - 1, 1'b0);
          end
        join
        clk_cycles(4);
        raised = bvalid_raised;
        check(result.response == OKAY && result.accepted == raised - 2,
              $sformatf("COST_SHIFT race %0d: write accepted at clk edge %0d, bvalid raised at %0d", trial, result.accepted, raised));
        check(beats_accepted > beats && offer_cycle == raised + offset && beat0_cycle == raised + offset,
              $sformatf("COST_SHIFT race %0d: beat 0 offered at clk edge %0d, accepted at %0d, expected both at %0d (bvalid raised at %0d)",
                        trial, offer_cycle, beats_accepted > beats ? beat0_cycle : -1, raised + offset, raised));
        wait_completed(completed + 1, 60000, $sformatf("CTU of COST_SHIFT race %0d", trial));
      end
    endtask

    static task test_core_reset();
      int first;
      int completed;
      int accepted;
      int word;
      int lane;
      int length;
      logic [127:0] old;
      logic [127:0] new_word;
      logic [31:0] value;
      access_t result;
      access_t after;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);

      // during ingest, at minimum length
      queue_ctu(first, 1'b0);
      wait_beats(beats_accepted + 1200, 20000, "CTU before a reset in ingest");
      queue_ctu(first + 1, 1'b0);
      accepted = ctus_accepted_total;
      core_reset(4);
      check(ctus_accepted == 0 && ctus_completed == 0, "the bench kept a CTU over the core reset");

      // during processing, held long
      while (!(ctus_accepted_total == accepted + 1)) @(posedge clk);
      clk_cycles(3000);
      fork
        core_reset(60);
        begin
          clk_cycles(12);
          expect_register(STATUS, 32'h4, 32'h6, "STATUS during a core reset");
          expect_register(CTU_COUNT, 32'h0, 32'hFFFF_FFFF, "CTU_COUNT during a core reset");
          expect_register(FRAME_ERRORS, 32'h0, 32'hFFFF_FFFF, "FRAME_ERRORS during a core reset");
          expect_registers("during a core reset");
        end
      join

      // during output, record held
      completed = ctus_completed_total;
      queue_ctu(first + 2, 1'b0);
      while (!(records_taken > 0 && record_position == 40)) @(posedge clk);
      sink_hold = 1'b1;
      while (!split_out_valid) @(posedge clk);
      clk_cycles(5);
      core_reset(4);
      sink_hold = 1'b0;

      // records after the resets
      queue_ctu(first + 3, 1'b0);
      wait_completed(completed + 1, 60000, "CTU after the core resets");
      check(ctus_completed == 1, "CTU count after the core resets");
      drain("core resets in traffic");
      expect_counters("after the core resets in traffic");

      // window refused in a core reset
      set_enable(1'b0);
      wait_idle("before the window resets");
      fork
        core_reset(40);
        begin
          clk_cycles(10);
          read_lane(7, 2, 1'b0, result);
          check(result.response == SLVERR, "window read answered OKAY while the core was in reset");
          write_lane(7, 2, ~image_lane(7, 2), 4'hF, TOGETHER, 1'b0, result);
          check(result.response == SLVERR, "window write answered OKAY while the core was in reset");
        end
      join
      clk_cycles(8);
      expect_word(7, "after a write refused in a core reset");

      // each clk offset from a window access
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset <= 8; offset++)
          for (int held = 0; held < 2; held++) begin
            word = kind == 0 ? 5 * offset + held : 256 + 5 * offset + held;
            lane = (offset + held) % 4;
            length = held == 1 ? 37 : 4;
            old = device_image[word];
            value = draw_word(STREAM_TEST);
            new_word = old;
            new_word[32 * lane +: 32] = value;
            reset_until = -1;
            reset_length = length;
            reset_offset = offset;
            sync_cfg();
            fork
              begin
                if (kind == 0) read_lane(word, lane, 1'b0, result);
                else write_lane(word, lane, value, 4'hF, TOGETHER, 1'b0, result);
              end
              begin
                while (!(reset_until > 0 && clk_cycle >= reset_until)) @(posedge clk);
                if (kind == 0) read_lane(word, (lane + 1) % 4, 1'b0, after);
                else write_lane(word, (lane + 1) % 4, image_lane(word, (lane + 1) % 4), 4'hF, TOGETHER, 1'b0, after);
              end
            join
            check(result.response != DROPPED, "window access dropped by a core reset");
            check(after.response != DROPPED, "window access after a core reset dropped");
            if (kind == 0) begin
              if (result.response == OKAY)
                check(result.data === image_lane(word, lane), $sformatf("read at reset offset %0d returned %h, expected %h", offset, result.data, image_lane(word, lane)));
              if (after.response == OKAY)
                check(after.data === image_lane(word, (lane + 1) % 4), $sformatf("read in the first cycle after a core reset returned %h", after.data));
            end
            clk_cycles(8);
            settle_word(word, old, kind == 0 ? old : new_word, kind == 1 && result.response == OKAY,
                        $sformatf("after a core reset at offset %0d, length %0d", offset, length));
          end

      // traffic after the resets
      load_image(WORKLOAD);
      set_enable(1'b1);
      completed = ctus_completed_total;
      queue_ctu(first + 1, 1'b0);
      wait_completed(completed + 1, 60000, "CTU after the window resets");
      expect_registers("after the core resets");
    endtask

    // the last pass of L4 is found from the timing of a CTU without a reset
    static task test_last_pass();
      int first;
      int completed;
      int depth1_offset;
      int trials;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);
      completed = ctus_completed_total;
      queue_ctu(first, 1'b0);
      wait_completed(completed + 1, 60000, "reference CTU");
      depth1_offset = depth1_cycle - last_beat_cycle;
      $display("node 1 leaves %0d clk cycles after the last beat", depth1_offset);
      trials = 8;
      for (int t = 0; t < trials; t++) begin
        int accepted;
        int target;
        accepted = ctus_accepted_total;
        queue_ctu(first + 1 + t % 3, 1'b0);
        while (!(ctus_accepted_total == accepted + 1)) @(posedge clk);
        target = last_beat_cycle + depth1_offset - 256 + 32 * t + draw(STREAM_TEST, 32);
        while (clk_cycle < target) @(posedge clk);
        core_reset(t % 2 == 0 ? 4 : 9);
        check(expected.size() == 0, "a CTU survived a core reset");
      end
      completed = ctus_completed_total;
      queue_ctu(first + 3, 1'b0);
      queue_ctu(first, 1'b0);
      wait_completed(completed + 2, 80000, "CTUs after resets in the last pass");
    endtask

    static task test_cfg_reset();
      int first;
      int completed;
      int accepted;
      int word;
      int lane;
      logic [127:0] old;
      logic [127:0] new_word;
      logic [31:0] value;
      access_t result;
      access_t after;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);

      // during ingest, at minimum length
      completed = ctus_completed_total;
      queue_ctu(first, 1'b0);
      wait_beats(beats_accepted + 600, 20000, "CTU before a configuration reset");
      cfg_reset(2);
      axi_read(CTRL, 1'b0, after);
      check(after.response == OKAY && after.data == 32'h0, $sformatf("CTRL reads %h right after a configuration reset", after.data));
      expect_registers("after a configuration reset");
      queue_ctu(first + 1, 1'b0);
      wait_completed(completed + 1, 60000, "CTU over a configuration reset");
      clk_cycles(2000);
      check(source_busy && source_beat == 0, "a CTU started after a configuration reset cleared ENABLE");

      // during processing, held long
      accepted = ctus_accepted_total;
      set_enable(1'b1);
      while (!(ctus_accepted_total == accepted + 1)) @(posedge clk);
      clk_cycles(2000);
      cfg_reset(23);
      set_enable(1'b1);
      wait_completed(completed + 2, 60000, "CTU over a long configuration reset");

      // during output
      queue_ctu(first + 2, 1'b0);
      while (!(record_position == 20)) @(posedge clk);
      cfg_reset(2);
      wait_completed(completed + 3, 60000, "CTU with a configuration reset during its records");
      expect_counters("after configuration resets in traffic");

      // between lanes of a weight write
      wait_idle("before the weight resets");
      word = 77;
      for (int l = 0; l < 2; l++) write_lane(word, l, draw_word(STREAM_TEST), 4'hF, TOGETHER, 1'b0, result);
      cfg_reset(2);
      write_lane(word, 2, draw_word(STREAM_TEST), 4'hF, TOGETHER, 1'b0, after);
      check(after.response == OKAY, "window write right after a configuration reset refused");
      write_lane(word, 3, draw_word(STREAM_TEST), 4'hF, TOGETHER, 1'b0, result);
      expect_word(word, "after a configuration reset between lanes");

      // each cfg_clk offset from a window access
      for (int kind = 0; kind < 2; kind++)
        for (int offset = 0; offset <= 5; offset++) begin
          word = kind == 0 ? 130 + offset : 400 + offset;
          lane = offset % 4;
          old = device_image[word];
          value = draw_word(STREAM_TEST);
          new_word = old;
          new_word[32 * lane +: 32] = value;
          sync_cfg();
          fork
            begin
              if (kind == 0) read_lane(word, lane, 1'b0, result);
              else write_lane(word, lane, value, 4'hF, TOGETHER, 1'b0, result);
            end
            begin
              cfg_cycles(1 + offset);
              cfg_reset(offset % 2 == 0 ? 2 : 7);
              if (kind == 0) read_lane(word, lane, 1'b0, after);
              else read_lane(word, (lane + 1) % 4, 1'b0, after);
              check(after.response == OKAY, $sformatf("window read right after a configuration reset answered %0d", after.response));
            end
          join
          if (result.response != DROPPED) begin
            check(result.response == OKAY, $sformatf("window access answered %0d before a configuration reset", result.response));
            if (kind == 0) check(result.data === image_lane(word, lane), $sformatf("window read answered %h before a configuration reset", result.data));
          end
          clk_cycles(8);
          settle_word(word, old, kind == 0 ? old : new_word, kind == 1 && result.response == OKAY,
                      $sformatf("after a configuration reset at offset %0d", offset));
        end

      // traffic after the resets
      load_image(WORKLOAD);
      set_enable(1'b1);
      completed = ctus_completed_total;
      queue_ctu(first + 3, 1'b0);
      wait_completed(completed + 1, 60000, "CTU after the configuration resets");

      // COST_SHIFT kept through a reset at beat 0
      shift_at_reset();
    endtask

    // A configuration reset clears ENABLE and COST_SHIFT two clk edges after
    // cfg_rst_n is first sampled low. A beat 0 taken one edge later still has
    // both, and its CTU keeps the shift through the reset.
    static task shift_at_reset();
      int ctu;
      int sampled;
      int beats;
      int completed;
      ctu = case_first[SHIFTS] + 1;
      check(ctu_cost_shift[ctu] != 0, "the CTU of the configuration reset race has the reset value as its cost shift");
      load_image(SHIFTS);
      set_enable(1'b1);
      write_register(COST_SHIFT, 32'(ctu_cost_shift[ctu]));
      wait_idle("before the configuration reset at beat 0");
      beats = beats_accepted;
      completed = ctus_completed_total;
      sampled = 0;
      fork
        cfg_reset(2);
        begin
          do @(posedge cfg_clk); while (cfg_rst_n !== 1'b0);
          sampled = clk_cycle;
          while (clk_cycle < sampled + 1) @(posedge clk);
          @(negedge clk);
          queue_beats(ctu, BEATS, BEATS - 1, 1'b0);
        end
      join
      clk_cycles(4);
      check(beats_accepted > beats && offer_cycle == sampled + 3 && beat0_cycle == sampled + 3,
            $sformatf("configuration reset sampled at clk edge %0d: beat 0 offered at %0d, accepted at %0d, expected both at %0d",
                      sampled, offer_cycle, beats_accepted > beats ? beat0_cycle : -1, sampled + 3));
      expect_registers("after the configuration reset at beat 0");
      wait_completed(completed + 1, 80000, "CTU started in a configuration reset");
      set_enable(1'b1);
    endtask

    static task test_both_resets();
      int first;
      int completed;
      int word;
      logic [127:0] old;
      logic [31:0] value;
      access_t result;
      access_t after;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      set_enable(1'b1);

      // together in mid-traffic, at minimum length
      queue_ctu(first, 1'b0);
      queue_ctu(first + 1, 1'b0);
      while (!(ctus_accepted_total == 1)) @(posedge clk);
      wait_beats(beats_accepted + 900, 20000, "second CTU");
      queue_ctu(first + 2, 1'b0);
      both_resets(4, 2);
      axi_read(CTRL, 1'b0, after);
      check(after.response == OKAY && after.data == 32'h0, $sformatf("CTRL reads %h right after both resets", after.data));
      check(expected.size() == 0, "a CTU survived both resets");
      expect_registers("after both resets");
      expect_counters("after both resets");
      for (int w = 0; w < WORDS; w += 73) expect_word(w, "after both resets");
      expect_word(WORDS - 5, "after both resets");
      clk_cycles(500);
      check(source_busy && source_beat == 0, "a CTU started after both resets cleared ENABLE");
      completed = ctus_completed_total;
      set_enable(1'b1);
      wait_completed(completed + 1, 60000, "CTU after both resets");
      check(ctus_completed == 1, "CTU count after both resets");

      // together during a window write
      set_enable(1'b0);
      wait_idle("before the window resets");
      for (int offset = 0; offset <= 4; offset++) begin
        logic [127:0] new_word;
        word = 200 + offset;
        old = device_image[word];
        value = draw_word(STREAM_TEST);
        new_word = old;
        new_word[32 * (offset % 4) +: 32] = value;
        sync_cfg();
        fork
          write_lane(word, offset % 4, value, 4'hF, TOGETHER, 1'b0, result);
          begin
            cfg_cycles(1 + offset);
            both_resets(4, 2);
          end
        join
        clk_cycles(16);
        settle_word(word, old, new_word, 1'b0, $sformatf("after both resets at offset %0d", offset));
      end

      load_image(WORKLOAD);
      set_enable(1'b1);
      completed = ctus_completed_total;
      queue_ctu(first + 3, 1'b0);
      wait_completed(completed + 1, 60000, "CTU after the window resets");
    endtask

    // halt on frame error

    static task set_control(bit halt, bit enable);
      write_register(CTRL, {30'd0, halt, enable});
    endtask

    static task clear_frame_error();
      access_t result;
      axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, result);
    endtask

    static task expect_held(int cycles, string what);
      int beats;
      beats = beats_accepted;
      clk_cycles(cycles);
      check(beats_accepted == beats && source_busy && source_beat == 0 && ctu_in_valid,
            $sformatf("%s: beat 0 was not held (accepted at clk edge %0d)", what, beat0_cycle));
    endtask

    // a STATUS or CTRL write lets the waiting beat 0 in at an exact edge
    static task release_halt(bit by_status, string what);
      access_t result;
      int beats;
      int raised;
      int want;
      string register_name;
      beats = beats_accepted;
      register_name = "CTRL";
      if (by_status) register_name = "STATUS";
      if (by_status) axi_write(STATUS, 32'h2, 4'h1, TOGETHER, 1'b0, result);
      else axi_write(CTRL, 32'h1, 4'hF, TOGETHER, 1'b0, result);
      raised = bvalid_raised;
      check(result.response == OKAY && raised > result.accepted, $sformatf("%s: the releasing write was not answered", what));
      want = raised + (by_status ? STATUS_RELEASE : CTRL_RELEASE);
      while (beats_accepted == beats && clk_cycle < want + 64) @(posedge clk);
      check(beats_accepted > beats && beat0_cycle == want,
            $sformatf("%s: beat 0 accepted at clk edge %0d, expected %0d (%s write's bvalid raised at clk edge %0d)",
                      what, beats_accepted > beats ? beat0_cycle : -1, want, register_name, raised));
    endtask

    // A CTU dropped by an early or a missing last, then a whole CTU offered
    // hold cycles after the drop's last beat.
    static task halt_trial(bit halt, bit missing_last, int hold, output int offset, output bit started);
      int first;
      int completed;
      int drops;
      string what;
      string drop_name;
      first = case_first[WORKLOAD];
      drop_name = "early last";
      if (missing_last) drop_name = "missing last";
      wait_idle("before a halt trial");
      if (frame_error_expected) clear_frame_error();
      if (halt_value != halt || !enable_value) set_control(halt, 1'b1);
      completed = ctus_completed_total;
      drops = drops_decided;
      if (missing_last) begin
        queue_held(first, BEATS, -1, 0);
        queue_held(first + 1, 1, 0, 0);
      end else begin
        queue_held(first, 40, 39, 0);
      end
      queue_held(first + 2 + hold % 2, BEATS, BEATS - 1, hold);
      wait_offered(8000, "halt trial");
      offset = offer_cycle - drop_edges[drops];
      what = $sformatf("%s, HALT_ON_ERROR %0d, beat 0 offered %0d clk cycles after the deciding beat at clk edge %0d",
                       drop_name, halt, offset, drop_edges[drops]);
      started = source_beat > 0;
      if (!halt || offset <= HALT_LAST_START) begin
        check(started && beat0_cycle == offer_cycle,
              $sformatf("%s: beat 0 accepted at clk edge %0d, expected %0d", what, started ? beat0_cycle : -1, offer_cycle));
      end else begin
        expect_held(200, what);
        expect_register(STATUS, 32'h3, 32'h7, {"STATUS, ", what});
        release_halt(hold % 2 == 0, what);
      end
      wait_completed(completed + 1, 60000, what);
    endtask

    static task test_halt();
      int first;
      int offset;
      bit started;
      bit seen [2][2][16];
      string started_list;
      string held_list;
      foreach (seen[a, b, c]) seen[a][b][c] = 1'b0;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));
      set_control(1'b1, 1'b1);
      expect_registers("with HALT_ON_ERROR and ENABLE set");

      // beat 0 at each offset from the deciding beat
      for (int halt = 1; halt >= 0; halt--)
        for (int missing = 0; missing < 2; missing++)
          for (int hold = 0; hold < 7; hold++) begin
            if (halt == 0 && hold != 0 && hold != 3 && hold != 5) continue;
            if (missing == 1 && hold == 6) continue;
            halt_trial(halt, missing, hold, offset, started);
            if (offset >= 0 && offset < 16) seen[halt][missing][offset] = 1'b1;
            if (halt == 1) begin
              if (started) started_list = $sformatf("%s %s%0d", started_list, missing == 1 ? "m" : "e", offset);
              else held_list = $sformatf("%s %s%0d", held_list, missing == 1 ? "m" : "e", offset);
            end
          end
      $display("HALT_ON_ERROR set, beat 0 offsets from the deciding beat (e early last, m missing last): started%s, held%s", started_list, held_list);
      for (int k = 1; k <= 7; k++) check(seen[1][0][k], $sformatf("no early-last trial offered beat 0 at offset %0d", k));
      for (int k = HALT_LAST_START; k <= HALT_LAST_START + 5; k++) check(seen[1][1][k], $sformatf("no missing-last trial offered beat 0 at offset %0d", k));

      set_at_write();
      clear_at_drop();
    endtask

    // HALT_ON_ERROR set while FRAME_ERROR is set, beat 0 offered around the write
    static task set_at_write();
      int first;
      int start;
      int lands;
      int beats;
      int raised;
      int relative;
      bit last_open;
      bit first_refused;
      access_t result;
      first = case_first[WORKLOAD];
      wait_idle("before the HALT_ON_ERROR write races");
      set_control(1'b0, 1'b1);
      queue_held(first, 40, 39, 0);
      wait_source_done(2000, "drop before the HALT_ON_ERROR write races");
      sync_cfg();
      start = clk_cycle;
      set_control(1'b0, 1'b1);
      lands = bvalid_raised - start;
      last_open = 1'b0;
      first_refused = 1'b0;
      for (int k = -2; k <= 3; k++) begin
        beats = beats_accepted;
        sync_cfg();
        start = clk_cycle;
        fork
          axi_write(CTRL, 32'h3, 4'hF, TOGETHER, 1'b0, result);
          begin
            while (clk_cycle < start + lands + k) @(posedge clk);
            queue_held(first + 1, 1, 0, 0);
          end
        join
        raised = bvalid_raised;
        wait_offered(200, "HALT_ON_ERROR write race");
        clk_cycles(2);
        relative = offer_cycle - raised;
        if (relative < CTRL_RELEASE) begin
          last_open |= relative == CTRL_RELEASE - 1;
          check(beats_accepted > beats && beat0_cycle == offer_cycle,
                $sformatf("HALT_ON_ERROR set at clk edge %0d: beat 0 offered at %0d was not accepted there", raised, offer_cycle));
          set_control(1'b0, 1'b1);
        end else begin
          first_refused |= relative == CTRL_RELEASE;
          expect_held(40, $sformatf("HALT_ON_ERROR set at clk edge %0d with FRAME_ERROR set, beat 0 offered at %0d", raised, offer_cycle));
          release_halt(1'b0, "HALT_ON_ERROR write race");
        end
      end
      check(last_open && first_refused, "the HALT_ON_ERROR write races missed an edge on either side of the first refused one");
    endtask

    // FRAME_ERROR cleared around the edge that sets it again. A drops and
    // B starts on its next edge and drops too, C is offered later.
    static task clear_at_drop();
      int first;
      int start;
      int lands;
      int beats;
      int drops;
      int raised;
      int dropped_a;
      int dropped_b;
      int want;
      bit flag;
      bit same_edge;
      bit edge_before;
      int cleared;
      first = case_first[WORKLOAD];
      wait_idle("before the clearing races");
      set_control(1'b1, 1'b1);
      if (frame_error_expected) clear_frame_error();
      sync_cfg();
      start = clk_cycle;
      clear_frame_error();
      lands = bvalid_raised - start;
      same_edge = 1'b0;
      edge_before = 1'b0;
      cleared = 0;
      for (int x = 0; x < 6; x++)
        for (int hold = 0; hold < 3; hold++) begin
          if (frame_error_expected) clear_frame_error();
          beats = beats_accepted;
          drops = drops_decided;
          sync_cfg();
          start = clk_cycle;
          fork
            begin
              cfg_cycles(4);
              clear_frame_error();
            end
            begin
              while (clk_cycle < start + lands + x) @(posedge clk);
              queue_held(first, 1, 0, 0);
              queue_held(first + 1, 1, 0, hold);
              queue_held(first + 2, 1, 0, 8);
            end
          join
          raised = bvalid_raised;
          wait_offered(200, "clearing race");
          dropped_a = drop_edges[drops];
          dropped_b = drop_edges[drops + 1];
          check(dropped_b == dropped_a + 1 + hold, $sformatf("clearing race: B accepted %0d clk cycles after A's early last, offered at %0d",
                                                             dropped_b - dropped_a, 1 + hold));

          // set wins over a clear at the same edge
          flag = dropped_b + 2 >= raised + 1;
          same_edge |= dropped_b + 2 == raised + 1;
          edge_before |= dropped_b + 2 == raised;
          want = offer_cycle > raised + STATUS_RELEASE ? offer_cycle : raised + STATUS_RELEASE;
          while (clk_cycle < want + 2) @(posedge clk);
          if (flag) begin
            frame_error_expected = 1'b1;
            expect_held(30, $sformatf("FRAME_ERROR cleared at clk edge %0d, set again at %0d", raised + 1, dropped_b + 2));
            release_halt(1'b1, "clearing race");
          end else begin
            cleared++;
            check(beats_accepted == beats + 3 && beat0_cycle == want,
                  $sformatf("FRAME_ERROR cleared at clk edge %0d after it was set at %0d: beat 0 accepted at %0d, expected %0d",
                            raised + 1, dropped_b + 2, beats_accepted == beats + 3 ? beat0_cycle : -1, want));
          end
        end
      $display("clearing races: %0d of 18 left FRAME_ERROR clear", cleared);
      check(same_edge && edge_before, "the clearing races missed the drop at the clearing edge or the one before it");
    endtask

    static task test_halt_resets();
      int first;
      int completed;
      int released;
      int raised;
      logic [31:0] old;
      access_t result;
      first = case_first[WORKLOAD];
      load_image(WORKLOAD);
      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));

      // read-back and reset value
      set_control(1'b1, 1'b0);
      expect_registers("with HALT_ON_ERROR alone");
      axi_write(CTRL, 32'h0, 4'hE, ADDRESS_FIRST, 1'b1, result);
      expect_registers("after a CTRL write without strobe 0");
      axi_write(CTRL, 32'hFFFF_FFFD, 4'h1, DATA_FIRST, 1'b1, result);
      expect_registers("after a CTRL write of ENABLE alone");
      axi_write(CTRL, 32'hFFFF_FFFF, 4'hF, TOGETHER, 1'b1, result);
      expect_registers("after writing all ones to CTRL");
      cfg_reset(2);
      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a configuration reset");
      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));

      // window while halted
      completed = ctus_completed_total;
      set_control(1'b1, 1'b1);
      halted_ctu(first, "window while halted");
      expect_register(STATUS, 32'h3, 32'h7, "STATUS with the stream halted");
      read_lane(9, 1, 1'b0, result);
      check(result.response == SLVERR, "window read answered OKAY with ENABLE set while the stream was halted");
      write_lane(9, 1, ~image_lane(9, 1), 4'hF, TOGETHER, 1'b0, result);
      check(result.response == SLVERR, "window write answered OKAY with ENABLE set while the stream was halted");
      set_control(1'b1, 1'b0);
      read_lane(9, 1, 1'b0, result);
      check(result.response == OKAY && result.data === image_lane(9, 1),
            $sformatf("window read with ENABLE clear while halted answered %0d with %h, expected OKAY with %h", result.response, result.data, image_lane(9, 1)));
      old = image_lane(300, 2);
      write_lane(300, 2, ~old, 4'hF, TOGETHER, 1'b0, result);
      check(result.response == OKAY, "window write with ENABLE clear refused while FRAME_ERROR and HALT_ON_ERROR were set");
      expect_word(300, "after a window write while halted");
      write_lane(300, 2, old, 4'hF, TOGETHER, 1'b0, result);
      check(result.response == OKAY, "window write back refused while halted");
      expect_register(STATUS, 32'h3, 32'h7, "STATUS after window accesses while halted");
      set_control(1'b1, 1'b1);
      expect_held(100, "ENABLE set again with FRAME_ERROR and HALT_ON_ERROR set");
      release_halt(1'b1, "after the window accesses");
      wait_completed(completed + 1, 60000, "CTU held over window accesses");

      // configuration reset while halted
      wait_idle("before the configuration reset while halted");
      halted_ctu(first + 1, "configuration reset while halted");
      cfg_reset(2);
      expect_register(CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after a configuration reset while halted");
      expect_register(STATUS, 32'h3, 32'h7, "STATUS after a configuration reset while halted");
      expect_held(200, "ENABLE clear after a configuration reset");
      write_register(COST_SHIFT, 32'(ctu_cost_shift[first]));
      axi_write(CTRL, 32'h1, 4'hF, TOGETHER, 1'b0, result);
      raised = bvalid_raised;
      while (source_beat == 0 && clk_cycle < result.answered + 64) @(posedge clk);
      check(source_beat > 0 && beat0_cycle >= raised + 2 && beat0_cycle <= result.answered + 4,
            $sformatf("ENABLE set at clk edge %0d after a configuration reset while halted: beat 0 accepted at %0d, expected %0d to %0d",
                      raised, source_beat > 0 ? beat0_cycle : -1, raised + 2, result.answered + 4));
      expect_register(STATUS, 32'h2, 32'h2, "FRAME_ERROR once ENABLE let the CTU in");
      wait_completed(completed + 2, 60000, "CTU after a configuration reset while halted");

      // core reset while halted, HALT_ON_ERROR set over a FRAME_ERROR already set
      wait_idle("before the core reset while halted");
      set_control(1'b1, 1'b1);
      queue_held(first + 2, BEATS, BEATS - 1, 0);
      wait_offered(200, "CTU before the core reset");
      expect_held(200, "HALT_ON_ERROR set with FRAME_ERROR already set");
      completed = ctus_completed_total;
      fork
        core_reset(4);
        begin
          while (!(rst_n === 1'b0 && !source_busy)) @(posedge clk);
          queue_held(first + 2, BEATS, BEATS - 1, 0);
        end
      join

      // rst_n is sampled high at released + 1, and ready may rise at the edge after
      released = clk_cycle;
      while (source_beat == 0 && clk_cycle < released + 64) @(posedge clk);
      check(source_beat > 0 && beat0_cycle == released + 3,
            $sformatf("core reset while halted, rst_n sampled high at clk edge %0d: beat 0 accepted at %0d, expected %0d",
                      released + 1, source_beat > 0 ? beat0_cycle : -1, released + 3));
      expect_register(STATUS, 32'h0, 32'h6, "STATUS after a core reset while halted");
      expect_register(FRAME_ERRORS, 32'h0, 32'hFFFF_FFFF, "FRAME_ERRORS after a core reset while halted");
      expect_registers("after a core reset while halted");
      wait_completed(completed + 1, 60000, "CTU after a core reset while halted");
      check(ctus_completed == 1, "CTU count after the core reset while halted");

      // the halt again after the reset
      wait_idle("before the halt after the core reset");
      halted_ctu(first, "halt after a core reset");
      release_halt(1'b0, "halt after a core reset");
      wait_completed(completed + 2, 60000, "CTU after the halt after the core reset");
    endtask

    // an early last, then a whole CTU offered late enough to be held
    static task halted_ctu(int ctu, string what);
      int drops;
      if (frame_error_expected) clear_frame_error();
      drops = drops_decided;
      queue_held(ctu, 40, 39, 0);
      queue_held(ctu + 1, BEATS, BEATS - 1, 2 * HALT_LAST_START);
      wait_offered(2000, what);
      check(drops_decided == drops + 1 && offer_cycle > drop_edges[drops] + HALT_LAST_START, $sformatf("%s: beat 0 offered too early", what));
      expect_held(100, what);
    endtask

  endclass

  // cost shift keeper

  initial begin : keeper
    access_t result;
    forever begin
      @(posedge cfg_clk);
      if (axi_armed && cfg_rst_n && !axi_write_busy && !source_busy && source_jobs.size() > 0)
        if (source_jobs[0].cost_shift >= 0 && source_jobs[0].cost_shift != cost_shift_value) begin
          bench::axi_write(COST_SHIFT, 32'(source_jobs[0].cost_shift), 4'hF, TOGETHER, 1'b0, result);
          if (result.response != OKAY && result.response != DROPPED) fail("COST_SHIFT write refused");
        end
    end
  end

  // output stall pattern

  initial begin : stall_driver
    forever begin
      @(posedge clk);
      if (stall_driver_on && clk_cycle >= stall_segment_end) begin
        case (draw(STREAM_STALL, 5))
          0: sink_ready_percent = 100;
          1: sink_ready_percent = 70;
          2: sink_ready_percent = 30;
          3: sink_ready_percent = 5;
          default: sink_ready_percent = 0;
        endcase
        stall_segment_end = clk_cycle + 100 + draw(STREAM_STALL, 2500);
      end
    end
  end

  // main

  initial begin : main
    int core_length;
    int cfg_length;
    case_name = '{"workload", "extremes", "shifts"};
    for (int w = 0; w < WORDS; w++) begin
      device_image[w] = '0;
      device_known[w] = 1'b0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    for (int s = 0; s < 5; s++) random_state[s] = 64'h9E37_79B9_7F4A_7C15 * 64'(seed * 5 + s + 1) | 64'h1;
    core_length = 8;
    cfg_length = 4;
    if (test_name == "both_resets") begin
      core_length = 4;
      cfg_length = 2;
    end
    case (test_name)
      "workload", "stalls", "axi", "framing", "enable": watchdog_limit = 400000;
      "halt": watchdog_limit = 1000000;
      default: watchdog_limit = 700000;
    endcase
    bench::start_run(core_length, cfg_length);
    case (test_name)
      "workload": bench::test_workload();
      "stalls": bench::test_stalls();
      "axi": bench::test_axi();
      "framing": bench::test_framing();
      "enable": bench::test_enable();
      "enable_race": bench::test_enable_race();
      "core_reset": bench::test_core_reset();
      "last_pass": bench::test_last_pass();
      "cfg_reset": bench::test_cfg_reset();
      "both_resets": bench::test_both_resets();
      "halt": bench::test_halt();
      "halt_resets": bench::test_halt_resets();
      "shift_write": bench::shift_at_write();
      "shift_reset": bench::shift_at_reset();
      "clear_read": bench::clear_read();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    bench::finish_run();
  end

endmodule
