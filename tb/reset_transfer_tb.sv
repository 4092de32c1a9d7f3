// Elblag-TRIG reset transfer testbench

`timescale 1ns/1ps

module reset_transfer_tb;

  // Figures of the interface and trigger path specifications
  localparam int LATENCY = 16;
  localparam int SUM_MAX = 3040;
  localparam int LOAD_RING_CYCLES = 6;
  localparam int LOAD_IN_FLIGHT_RING_CYCLES = 9;
  localparam int LOAD_SHORT_RING_CYCLES = 12;
  localparam int SHORT_RESET_RING_CYCLES = 3;
  localparam int STATUS_RING_CYCLES = 11;
  localparam int NODE_RELEASE_EDGES = 3;
  localparam int PRODUCT_DEPTH = 3;
  localparam real RING_PERIOD_NS = 50.0;

  // Samples from the advance that forms a symbol's filter products to its event. With mu at 0 the
  // interpolant is the filter output two samples back.
  localparam int PRODUCT_LEAD = LATENCY - PRODUCT_DEPTH + 2;

  // Pre-trigger length written during the reset of the cut transfer trials
  localparam int CUT_PRE_LENGTH = 24;

  // Bench limits
  localparam int CASE_DEPTH = 1 << 14;
  localparam int CONFIG_WORDS = 4096;
  localparam int MEMORY_DEPTH = 1 << 16;
  localparam int RING_EDGES = 1 << 18;
  localparam int RING_REPLY_LIMIT = 12;
  localparam int SETTLE_RING_CYCLES = 30;
  localparam int DRAIN_LIMIT_CYCLES = 4000;

  // Register map
  localparam int REG_CONTROL = 'h00;
  localparam int REG_STATUS = 'h01;
  localparam int REG_SHIFT = 'h02;
  localparam int REG_THRESHOLD = 'h03;
  localparam int REG_SYNC_WORD_LO = 'h04;
  localparam int REG_SYNC_WORD_HI = 'h05;
  localparam int REG_SYNC_MASK = 'h06;
  localparam int REG_PRE_LENGTH = 'h07;
  localparam int REG_POST_LENGTH = 'h08;
  localparam int REG_LOOP_GAINS = 'h09;
  localparam int REG_COEF_LO = 'h0A;
  localparam int REG_COEF_HI = 'h0B;
  localparam int REG_TRIGGER_COUNT = 'h0C;
  localparam int REG_TRIGGER_INDEX = 'h0D;
  localparam int STATUS_DROPPED_BIT = 1;
  localparam int STATUS_LOADED_BIT = 9;

  typedef logic [7:0] words_t [$];

  // Ports of the design
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic s_iq_tvalid = 1'b0;
  logic [31:0] s_iq_tdata = '0;
  logic m_cap_tvalid;
  logic [31:0] m_cap_tdata;
  logic m_cap_tuser;
  logic m_cap_tlast;
  logic m_cap_tready = 1'b1;
  logic trig_pulse;
  logic [31:0] trig_index;
  logic pt_in_valid = 1'b0;
  logic [127:0] pt_in_data = '0;
  logic pt_out_valid;
  logic [127:0] pt_out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  elblag_trig dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_iq_tvalid(s_iq_tvalid),
    .s_iq_tdata(s_iq_tdata),
    .m_cap_tvalid(m_cap_tvalid),
    .m_cap_tdata(m_cap_tdata),
    .m_cap_tuser(m_cap_tuser),
    .m_cap_tlast(m_cap_tlast),
    .m_cap_tready(m_cap_tready),
    .trig_pulse(trig_pulse),
    .trig_index(trig_index),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  int seed = 1;
  real period_ns = 7.142;
  real ring_phase_ns = 0.0;
  real watchdog_ns = 2.0e6;
  bit keep_going = 1'b0;
  int trials = 6;
  int error_count = 0;

  // Reporting
  function automatic void note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void fail(input string reason);
    $display("RESET TEST FAIL: %s (%0.1f ns)", reason, $realtime);
    error_count++;
    if (!keep_going) begin
      $fatal(1, "check failed");
    end
  endfunction

  // Pseudo-random words, independent of the simulator's generator
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'(random_word() % 32'd10000) / 10000.0;
  endfunction

  // Clocks, with a ring clock phase that each seed moves across the clk period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase_ns = 3.0 + real'((seed * 7919) % 4400) / 100.0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Test case from the trigger path model
  logic [31:0] case_samples [CASE_DEPTH];
  logic [31:0] case_config [CONFIG_WORDS];
  bit case_event [CASE_DEPTH];
  string case_dir = "";
  string case_name = "";
  int case_length = 0;
  int case_events [$];
  logic [31:0] case_shift;
  logic [63:0] case_coef;
  logic [63:0] case_sync;
  logic [31:0] case_mask;
  logic [31:0] case_threshold;
  logic [31:0] case_gains;
  int demand_samples = 0;
  int exact_samples = 0;

  // Cases of the source tree that holds this bench, so that a patched copy reads its own
  function automatic string default_case_dir();
    string file;
    file = `__FILE__;
    for (int i = file.len() - 1; i >= 0; i--) begin
      if (file[i] == "/") begin
        return {file.substr(0, i), "../tests/cases"};
      end
    end
    return "../tests/cases";
  endfunction

  task automatic load_case(input string name);
    int count;
    int oldest;
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      case_config[i] = 32'hDEAD_BEEF;
    end
    for (int i = 0; i < CASE_DEPTH; i++) begin
      case_samples[i] = 32'hDEAD_BEEF;
      case_event[i] = 1'b0;
    end
    $readmemh({case_dir, "/", name, ".config.hex"}, case_config);
    $readmemh({case_dir, "/", name, ".samples.hex"}, case_samples);
    case_length = int'(case_config[0]);
    if (case_config[0] == 32'hDEAD_BEEF || case_length <= 0 || case_length >= CASE_DEPTH) begin
      fail($sformatf("case %s: configuration file missing or unreadable", name));
      return;
    end
    if (case_config[10] != LATENCY) begin
      fail($sformatf("case %s: L is %0d, the specification gives %0d", name, case_config[10], LATENCY));
    end
    if (case_samples[case_length - 1] == 32'hDEAD_BEEF || case_samples[case_length] != 32'hDEAD_BEEF) begin
      fail($sformatf("case %s: sample file does not hold %0d samples", name, case_length));
    end
    case_shift = case_config[2];
    case_coef = {case_config[4], case_config[3]};
    case_sync = {case_config[6], case_config[5]};
    case_mask = case_config[7];
    case_threshold = case_config[8];
    case_gains = case_config[9];
    count = int'(case_config[11]);
    if (count <= 0 || count + 12 > CONFIG_WORDS) begin
      fail($sformatf("case %s: event count %0d unreadable", name, count));
      return;
    end
    case_events.delete();
    for (int i = 0; i < count; i++) begin
      case_event[case_config[12 + i]] = 1'b1;
      case_events.push_back(int'(case_config[12 + i]));
    end

    // Held loops and a shift of 0 run the loops and the slice as the all-zero configuration does,
    // with mu at 0, so that each interpolant is one filter output. A masked symbol then depends on
    // the image only through the filter products of one advance and, later, the mask and threshold.
    if (case_gains != 0 || case_shift != 0 || case_mask == 0) begin
      fail($sformatf("case %s: the bench needs loop gains of 0, a shift of 0 and a mask", name));
    end
    oldest = 0;
    while (!case_mask[oldest]) begin
      oldest++;
    end

    // Count from the first sample at or after the latest time the load may land, with one sample for
    // the edge of the load and one of margin. With one masked symbol an event is certain once that
    // symbol was filtered with the image, because the symbol before it then has a magnitude of 0 or its
    // own. The events are exactly the model's once the symbol before it was filtered with the image too.
    demand_samples = PRODUCT_LEAD + 2 * (31 - oldest) + 2;
    exact_samples = demand_samples + 2;
    if ($countones(case_mask) != 1) begin
      demand_samples = exact_samples;
    end
    case_name = name;
    note($sformatf("case %s: %0d samples, %0d events, the first at %0d; events demanded from %0d samples after a load, exact from %0d",
                   name, case_length, count, case_events[0], demand_samples, exact_samples));
  endtask

  // Counters of both domains
  longint cycle = 0;
  longint ring_cycle = 0;
  realtime clk_edge_time [8];
  realtime ring_edge_at [RING_EDGES];
  event main_tick;
  event ring_tick;

  // Main domain as seen at the ports
  int release_edges = 0;
  bit main_active = 1'b0;
  int next_index = 0;
  int edge_index [8];
  logic [31:0] sample_data [MEMORY_DEPTH];
  realtime sample_time [MEMORY_DEPTH];
  longint sample_edge [MEMORY_DEPTH];
  realtime rise_time = 0;

  // Accepted triggers since the last main reset
  int pulse_samples [$];
  int trigger_count = 0;
  logic [31:0] last_trig_index = '0;

  // Main domain values of TRIGGER_COUNT and TRIGGER_INDEX, with the time each appeared
  int history_count [$];
  logic [31:0] history_index [$];
  realtime history_time [$];

  // Records on m_cap
  int records_open [$];
  logic [31:0] beat_data [$];
  int beat_user_position = -1;
  int records_done = 0;
  longint record_last_edge [$];
  int expected_pre = -1;
  int expected_post = -1;

  // Input feed of the case from sample index 0
  bit feed_on = 1'b0;
  int feed_position = 0;
  int feed_limit = CASE_DEPTH;
  bit drive_valid = 1'b0;
  logic [31:0] drive_data = '0;

  function automatic void history_add(input realtime at);
    history_count.push_back(trigger_count);
    history_index.push_back(last_trig_index);
    history_time.push_back(at);
  endfunction

  function automatic void main_reset_seen();
    if (records_open.size() > 0) begin
      note($sformatf("record of trigger sample %0d abandoned by the main reset", records_open[0]));
    end
    next_index = 0;
    for (int i = 0; i < 8; i++) begin
      edge_index[i] = -1;
    end
    pulse_samples.delete();
    records_open.delete();
    beat_data.delete();
    beat_user_position = -1;
    record_last_edge.delete();
    trigger_count = 0;
    last_trig_index = '0;
    history_add($realtime);
  endfunction

  // Trigger pulse, three edges after its event's sample
  function automatic void watch_trigger();
    int index;
    index = edge_index[int'((cycle - 3) & 7)];
    if (!trig_pulse) begin
      if (trig_index != last_trig_index) begin
        fail($sformatf("trig_index changed to %0d without a pulse", trig_index));
      end
      return;
    end
    if (index < 0) begin
      fail($sformatf("trig_pulse (trig_index %0d) with no sample accepted three edges earlier", trig_index));
      return;
    end
    if (trig_index != 32'(index - LATENCY)) begin
      fail($sformatf("trig_index %0d for the event at sample %0d, expected %0d", trig_index, index, index - LATENCY));
    end
    pulse_samples.push_back(index);
    records_open.push_back(index - LATENCY);
    trigger_count++;
    last_trig_index = trig_index;
    history_add(clk_edge_time[int'((cycle - 1) & 7)]);
    judge_pulse(index);
  endfunction

  // Beats of m_cap, checked against the accepted samples once the record's last beat is in
  function automatic void watch_capture();
    int trigger;
    int pre;
    int post;
    if (!m_cap_tvalid || !m_cap_tready) begin
      return;
    end
    if (records_open.size() == 0) begin
      fail($sformatf("m_cap beat %08h with no accepted trigger", m_cap_tdata));
      return;
    end
    if (m_cap_tuser) begin
      if (beat_user_position >= 0) begin
        fail("two beats with m_cap_tuser in one record");
      end
      beat_user_position = beat_data.size();
    end
    beat_data.push_back(m_cap_tdata);
    if (!m_cap_tlast) begin
      if (beat_data.size() > SUM_MAX + 1) begin
        fail("record longer than the legal maximum");
        beat_data.delete();
      end
      return;
    end
    trigger = records_open.pop_front();
    pre = beat_user_position;
    post = beat_data.size() - beat_user_position - 1;
    if (pre < 0) begin
      fail($sformatf("record of trigger sample %0d without m_cap_tuser", trigger));
    end else begin
      for (int k = 0; k < beat_data.size(); k++) begin
        if (trigger - pre + k < 0 || beat_data[k] != sample_data[trigger - pre + k]) begin
          fail($sformatf("record of trigger sample %0d, beat %0d: %08h is not sample %0d", trigger, k, beat_data[k],
                         trigger - pre + k));
          break;
        end
      end
      if ((expected_pre >= 0 && pre != expected_pre) || (expected_post >= 0 && post != expected_post)) begin
        fail($sformatf("record with pre %0d and post %0d (trigger sample %0d), expected pre %0d and post %0d", pre, post,
                       trigger, expected_pre, expected_post));
      end
    end
    records_done++;
    record_last_edge.push_back(cycle);
    beat_data.delete();
    beat_user_position = -1;
  endfunction

  function automatic void accept_input();
    int slot;
    slot = int'(cycle & 7);
    edge_index[slot] = -1;
    if (!main_active || !s_iq_tvalid) begin
      return;
    end
    if (next_index >= MEMORY_DEPTH) begin
      fail("bench error: sample memory full");
      return;
    end
    sample_data[next_index] = s_iq_tdata;
    sample_time[next_index] = $realtime;
    sample_edge[next_index] = cycle;
    edge_index[slot] = next_index;
    next_index++;
  endfunction

  // Samples are planned for the next edge, and only an edge that accepts one takes the next case sample
  function automatic void plan_inputs();
    bit accepting_next;
    accepting_next = rst_n && release_edges + 1 >= 3;
    drive_data = random_word();
    if (!accepting_next) begin
      drive_valid = (random_word() % 100) < 70;
    end else if (feed_on && feed_position < case_length && feed_position < feed_limit) begin
      drive_valid = 1'b1;
      drive_data = case_samples[feed_position];
      feed_position++;
    end else begin
      drive_valid = 1'b0;
    end
  endfunction

  // Main clock edge
  always @(posedge clk) begin
    cycle++;
    clk_edge_time[int'(cycle & 7)] = $realtime;
    if (!rst_n) begin
      if (release_edges > 0) begin
        main_reset_seen();
      end
      release_edges = 0;
    end else if (release_edges < 1000000) begin
      release_edges++;
    end
    main_active = rst_n && release_edges >= 3;
    if (rst_n && release_edges > 3) begin
      watch_trigger();
      watch_capture();
    end
    accept_input();
    plan_inputs();
    -> main_tick;
  end

  // Drive inputs at the falling edge, so that registers behind clock gates never race the bench
  always @(negedge clk) begin
    s_iq_tvalid <= drive_valid;
    s_iq_tdata <= drive_data;
  end

  // Ring master and the replies on ring_out
  bit ring_drive_valid = 1'b0;
  logic [7:0] ring_drive_data = '0;
  logic [7:0] reply_build [$];
  logic [7:0] reply_words [$];
  int reply_lengths [$];
  longint command_edge = -1;
  longint write_edge = -1;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle < RING_EDGES) begin
      ring_edge_at[ring_cycle] = $realtime;
    end
    if (ring_out_valid) begin
      reply_build.push_back(ring_out_data);
    end else if (reply_build.size() > 0) begin
      reply_lengths.push_back(reply_build.size());
      foreach (reply_build[i]) begin
        reply_words.push_back(reply_build[i]);
      end
      reply_build.delete();
    end
    -> ring_tick;
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= ring_drive_valid;
    ring_in_data <= ring_drive_data;
  end

  function automatic words_t frame(input logic [7:0] command, input logic [31:0] value);
    words_t words;
    words = {8'h00, command, value[31:24], value[23:16], value[15:8], value[7:0]};
    return words;
  endfunction

  // Send a frame and an idle cycle. A word set after ring edge c is sampled at edge c + 1, and a
  // write takes place one edge after the edge that samples the idle cycle.
  task automatic ring_send(input words_t words);
    foreach (words[i]) begin
      @(ring_tick);
      ring_drive_valid = 1'b1;
      ring_drive_data = words[i];
      if (i == 1) begin
        command_edge = ring_cycle + 1;
      end
    end
    @(ring_tick);
    ring_drive_valid = 1'b0;
    ring_drive_data = 8'h00;
    write_edge = ring_cycle + 2;
  endtask

  function automatic realtime command_time();
    return ring_edge_at[command_edge];
  endfunction

  function automatic realtime write_time();
    return ring_edge_at[write_edge];
  endfunction

  task automatic ring_take(output words_t words);
    longint limit;
    int length;
    limit = ring_cycle + RING_REPLY_LIMIT;
    words = {};
    while (reply_lengths.size() == 0) begin
      @(ring_tick);
      if (ring_cycle > limit) begin
        fail("no frame came back on ring_out");
        return;
      end
    end
    length = reply_lengths.pop_front();
    repeat (length) begin
      words.push_back(reply_words.pop_front());
    end
  endtask

  function automatic string show_words(input words_t words);
    string text;
    text = "";
    foreach (words[i]) begin
      text = {text, $sformatf(" %02h", words[i])};
    end
    return text;
  endfunction

  task automatic ring_write(input int address, input logic [31:0] value);
    words_t sent;
    words_t reply;
    reply_words.delete();
    reply_lengths.delete();
    sent = frame({2'b01, 6'(address)}, value);
    ring_send(sent);
    ring_take(reply);
    sent[1] = sent[1] | 8'h80;
    if (reply != sent) begin
      fail($sformatf("write of register %02h: reply%s, expected%s", address, show_words(reply), show_words(sent)));
    end
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    words_t reply;
    reply_words.delete();
    reply_lengths.delete();
    ring_send(frame({2'b00, 6'(address)}, random_word()));
    ring_take(reply);
    value = 32'h0;
    if (reply.size() != 6 || reply[0] != 8'h00 || reply[1] != {2'b10, 6'(address)}) begin
      fail($sformatf("read of register %02h: reply%s", address, show_words(reply)));
    end else begin
      value = {reply[2], reply[3], reply[4], reply[5]};
    end
  endtask

  // Sequencing
  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(main_tick);
  endtask

  // Release rst_n between two clk edges, at least 1 ns from each, so that edge 1 is known
  task automatic release_main_reset();
    @(posedge clk);
    #(random_ns(1.0, period_ns - 1.0));
    rst_n = 1'b1;
    rise_time = $realtime;
  endtask

  task automatic start_bench();
    note($sformatf("start: test %s, seed %0d, clk period %0.3f ns, ring_clk phase %0.2f ns", test_name, seed, period_ns,
                   ring_phase_ns));
    wait_ring_cycles(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_cycles(6);
    release_main_reset();
    wait_ring_cycles(SETTLE_RING_CYCLES);
    note("both domains out of reset");
  endtask

  task automatic configure(input int pre, input int post, input bit enable);
    logic [31:0] status;
    ring_write(REG_SHIFT, case_shift);
    ring_write(REG_COEF_LO, case_coef[31:0]);
    ring_write(REG_COEF_HI, case_coef[63:32]);
    ring_write(REG_LOOP_GAINS, case_gains);
    ring_write(REG_SYNC_WORD_LO, case_sync[31:0]);
    ring_write(REG_SYNC_WORD_HI, case_sync[63:32]);
    ring_write(REG_SYNC_MASK, case_mask);
    ring_write(REG_THRESHOLD, case_threshold);
    ring_write(REG_PRE_LENGTH, pre);
    ring_write(REG_POST_LENGTH, post);
    ring_write(REG_CONTROL, {31'h0, enable});
    wait_ring_cycles(SETTLE_RING_CYCLES);
    ring_read(REG_STATUS, status);
    if (!status[STATUS_LOADED_BIT]) begin
      fail($sformatf("STATUS %08h before the reset, LOADED expected", status));
    end
    note($sformatf("configured for case %s: PRE_LENGTH %0d, POST_LENGTH %0d, ENABLE %0b, then %0d ring cycles without a frame",
                   case_name, pre, post, enable, SETTLE_RING_CYCLES));
  endtask

  task automatic wait_feed_done();
    longint limit;
    limit = cycle + 4 * CASE_DEPTH;
    while (feed_position < case_length && feed_position < feed_limit) begin
      @(main_tick);
      if (cycle > limit) begin
        fail("bench error: the case was never fed");
        return;
      end
    end
    feed_on = 1'b0;
  endtask

  task automatic wait_drained();
    longint limit;
    limit = cycle + DRAIN_LIMIT_CYCLES;
    wait_cycles(8);
    while (records_open.size() > 0) begin
      @(main_tick);
      if (cycle > limit) begin
        fail($sformatf("record of trigger sample %0d never completed", records_open[0]));
        return;
      end
    end
  endtask

  // Read STATUS in back-to-back frames until 11 ring periods after the bound, when LOADED must read 1.
  // The tests that mark the load set TRIGGER_DROPPED before the reset, so that a read with LOADED 1 and
  // TRIGGER_DROPPED 0 can only show the main domain after its load, however old the status that the
  // ring side holds.
  realtime loaded_read_time = -1;
  bit dropped_before = 1'b0;

  task automatic poll_loaded(input realtime stop_time);
    longint edges [$];
    words_t reply;
    longint edge_number;
    logic [31:0] value;
    bit done;
    loaded_read_time = -1;
    reply_words.delete();
    reply_lengths.delete();
    wait_ring_cycles(random_below(10));
    done = 1'b0;
    while (!done || edges.size() > 0) begin
      if (!done) begin
        ring_send(frame({2'b00, 6'(REG_STATUS)}, random_word()));
        edges.push_back(command_edge);
      end
      while (edges.size() > 0 && (done || reply_lengths.size() > 0)) begin
        ring_take(reply);
        edge_number = edges.pop_front();
        if (reply.size() != 6 || reply[1] != {2'b10, 6'(REG_STATUS)}) begin
          fail($sformatf("read of STATUS: reply%s", show_words(reply)));
          continue;
        end
        value = {reply[2], reply[3], reply[4], reply[5]};
        if (dropped_before && value[STATUS_LOADED_BIT] && !value[STATUS_DROPPED_BIT] && loaded_read_time < 0) begin
          loaded_read_time = ring_edge_at[edge_number];
        end
        if (!value[STATUS_LOADED_BIT] && ring_edge_at[edge_number] >= stop_time) begin
          fail($sformatf("STATUS %08h %0.2f ring periods after rst_n rose, LOADED expected from %0.2f", value,
                         (ring_edge_at[edge_number] - rise_time) / RING_PERIOD_NS, (stop_time - rise_time) / RING_PERIOD_NS));
        end
      end
      done = done || ring_edge_at[command_edge] >= stop_time;
    end
    if (loaded_read_time >= 0) begin
      note($sformatf("STATUS first read with LOADED 1 and TRIGGER_DROPPED 0 %0.2f ring periods after rst_n rose",
                     (loaded_read_time - rise_time) / RING_PERIOD_NS));
    end
  endtask

  // Main resets

  typedef enum int {KIND_CONTROL, KIND_PRE_LENGTH, KIND_ENABLE, KIND_CUT, KIND_LOAD} main_kind_t;
  int new_pre = 2;
  bit new_enable = 1'b1;
  realtime bound_time = 0;

  // A pulse is judged when it comes, against the rules that need no model of the load
  function automatic void judge_pulse(input int index);
    real after;
    after = (sample_time[index] - rise_time) / RING_PERIOD_NS;
    if (!new_enable) begin
      fail($sformatf("trig_pulse for the event at sample %0d, %0.2f ring periods after the release, with ENABLE 0 written during the reset",
                     index, after));
    end else if (index < new_pre + LATENCY) begin
      fail($sformatf("trig_pulse for the event at sample %0d, before sample %0d, the first that PRE_LENGTH %0d lets qualify",
                     index, new_pre + LATENCY, new_pre));
    end
  endfunction

  // Whether an event of edge t finds the controller idle: the last beat of every earlier record was
  // taken at edge t + 1 or earlier
  function automatic bit controller_idle(input int index);
    longint event_edge;
    event_edge = sample_edge[index];
    for (int i = 0; i < pulse_samples.size(); i++) begin
      if (pulse_samples[i] < index) begin
        if (i >= record_last_edge.size() || record_last_edge[i] > event_edge + 1) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit pulsed(input int index);
    foreach (pulse_samples[i]) begin
      if (pulse_samples[i] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int first_index_after(input realtime at);
    for (int i = 0; i < next_index; i++) begin
      if (sample_time[i] >= at) begin
        return i;
      end
    end
    return next_index;
  endfunction

  // Times of the figures and messages count in ring periods from the reference, the rise of rst_n or,
  // after a short reset, its fall
  realtime reference_time = 0;
  string reference_name = "rst_n rose";

  function automatic real periods_after(input realtime at);
    return (at - reference_time) / RING_PERIOD_NS;
  endfunction

  function automatic real sample_periods(input int index);
    return index >= 0 && index < next_index ? periods_after(sample_time[index]) : -1.0;
  endfunction

  // Every event from the first sample that surely saw the loaded image, every trigger against the busy
  // rule and the case, and the figure of the load
  task automatic judge_events(input int demand_from, input int exact_from, input int bound_from, input string figure);
    int accepted_first;
    int rejected_last;
    int judged;
    accepted_first = pulse_samples.size() > 0 ? pulse_samples[0] : -1;
    rejected_last = -1;
    judged = 0;
    foreach (case_events[i]) begin
      int index;
      bit idle;
      bit seen;
      index = case_events[i];
      if (index >= next_index) begin
        continue;
      end
      idle = controller_idle(index);
      seen = pulsed(index);
      if (index < new_pre + LATENCY || !new_enable) begin
        continue;
      end
      if (accepted_first >= 0 && index < accepted_first && idle && !seen) begin
        rejected_last = index;
      end
      if (index < demand_from) begin
        continue;
      end
      judged++;
      if (idle && !seen) begin
        fail($sformatf("missing trig_pulse for the event at sample %0d, %0.2f ring periods after %s (bound %0.2f, events demanded from %0.2f)",
                       index, sample_periods(index), reference_name, periods_after(bound_time), sample_periods(bound_from)));
      end
    end
    foreach (pulse_samples[i]) begin
      if (!controller_idle(pulse_samples[i])) begin
        fail($sformatf("trig_pulse for the event at sample %0d, which came while the controller was busy", pulse_samples[i]));
      end
      if (pulse_samples[i] >= exact_from && !case_event[pulse_samples[i]]) begin
        fail($sformatf("trig_pulse at sample %0d, which is no event of case %s", pulse_samples[i], case_name));
      end
    end
    note($sformatf("%0d events demanded from sample %0d on, triggers exact from sample %0d, %0d triggers in all", judged,
                   demand_from, exact_from, pulse_samples.size()));
    // Place the load, for a trigger path that starts from the all-zero configuration: an idle event
    // that was not accepted had its newest symbol filtered before the load, and an accepted one after it
    if (figure != "") begin
      note($sformatf("earliest accepted event: sample %0d; latest event before it that found the controller idle and was not accepted: sample %0d",
                     accepted_first, rejected_last));
      $display("FIGURE %s accepted %0.2f rejected %0.2f loaded_read %0.2f bound %0.2f demanded %0.2f load_after %0.2f load_by %0.2f",
               figure, sample_periods(accepted_first), sample_periods(rejected_last),
               loaded_read_time >= 0 ? periods_after(loaded_read_time) : -1.0, periods_after(bound_time),
               sample_periods(bound_from), rejected_last >= 0 ? sample_periods(rejected_last - PRODUCT_LEAD) : -1.0,
               accepted_first >= 0 ? sample_periods(accepted_first - PRODUCT_LEAD - 1) : -1.0);
    end
  endtask

  // Judge the events from the earliest time by which the load has surely landed: the bound, a STATUS
  // read that showed it, or the edge that accepted the first trigger
  task automatic judge_load(input string figure);
    int bound_from;
    int landed;
    bound_from = first_index_after(bound_time);
    landed = bound_from;
    if (loaded_read_time >= 0 && first_index_after(loaded_read_time) < landed) begin
      landed = first_index_after(loaded_read_time);
    end
    if (pulse_samples.size() > 0 && pulse_samples[0] + 1 < landed) begin
      landed = pulse_samples[0] + 1;
    end
    judge_events(landed + demand_samples, landed + exact_samples, bound_from + demand_samples, figure);
  endtask

  // Run the case until an event is dropped, so that TRIGGER_DROPPED is set before the reset
  task automatic set_dropped();
    logic [31:0] status;
    feed_limit = 600;
    feed_position = 0;
    feed_on = 1'b1;
    wait_feed_done();
    wait_drained();
    wait_ring_cycles(STATUS_RING_CYCLES + 2);
    ring_read(REG_STATUS, status);
    dropped_before = status[STATUS_DROPPED_BIT];
    if (!dropped_before) begin
      fail($sformatf("STATUS %08h after 600 samples of case %s, TRIGGER_DROPPED expected", status, case_name));
    end
    note($sformatf("%0d triggers before the reset, TRIGGER_DROPPED set", trigger_count));
  endtask

  task automatic main_reset_trial(input main_kind_t kind, input int trial);
    bit enable_before;
    bit write_during;
    int write_address;
    logic [31:0] write_value;
    int reset_cycles;
    int frame_start;
    int bound_cycles;
    longint earlier_edge;
    realtime fall_time;
    logic [31:0] value;

    // Configure, and for the load time set TRIGGER_DROPPED and then ENABLE as the test wants it
    note($sformatf("trial %0d", trial));
    enable_before = kind != KIND_ENABLE;
    new_pre = 2;
    new_enable = 1'b1;
    expected_pre = 2;
    expected_post = 0;
    configure(2, 0, 1'b1);
    dropped_before = 1'b0;
    loaded_read_time = -1;
    if (kind == KIND_ENABLE || kind == KIND_LOAD) begin
      set_dropped();
      if (!enable_before) begin
        ring_write(REG_CONTROL, 32'h0);
        wait_ring_cycles(SETTLE_RING_CYCLES);
        note($sformatf("ENABLE 0 written, then %0d ring cycles without a frame", SETTLE_RING_CYCLES));
      end
    end

    // Decide the write during the reset
    write_during = 1'b1;
    new_enable = enable_before;
    feed_limit = 800;
    case (kind)
      KIND_CONTROL: begin
        write_address = REG_CONTROL;
        write_value = 32'h0;
        new_enable = 1'b0;
      end
      KIND_ENABLE: begin
        write_address = REG_CONTROL;
        write_value = 32'h1;
        new_enable = 1'b1;
      end
      KIND_PRE_LENGTH: begin
        write_address = REG_PRE_LENGTH;
        write_value = 32'd3000;
        new_pre = 3000;
        feed_limit = CASE_DEPTH;
      end
      KIND_CUT: begin
        write_address = REG_PRE_LENGTH;
        write_value = 32'(CUT_PRE_LENGTH);
        new_pre = CUT_PRE_LENGTH;
      end
      default: begin
        write_during = 1'b0;
      end
    endcase
    bound_cycles = kind == KIND_CUT ? LOAD_IN_FLIGHT_RING_CYCLES : LOAD_RING_CYCLES;
    void'($value$plusargs("bound=%d", bound_cycles));
    expected_pre = new_pre;

    // Drop rst_n, for the cut up to one ring period after PRE_LENGTH 0 is written or, in every second
    // trial, up to 2.5 periods before. The command word is set seven ring edges before the write.
    if (kind == KIND_CUT) begin
      earlier_edge = command_edge;
      fork
        ring_write(REG_PRE_LENGTH, 32'd0);
        begin
          wait (command_edge > earlier_edge);
          if (trial % 2 == 1) begin
            #(7 * RING_PERIOD_NS + random_ns(0.5, RING_PERIOD_NS - 0.5));
          end else begin
            #(7 * RING_PERIOD_NS - random_ns(0.5, 2.5 * RING_PERIOD_NS));
          end
          rst_n = 1'b0;
          fall_time = $realtime;
        end
      join
      if (fall_time > write_time()) begin
        note($sformatf("rst_n falls %0.1f ns after PRE_LENGTH 0 is written", fall_time - write_time()));
      end else begin
        note($sformatf("PRE_LENGTH 0 is written %0.1f ns after rst_n falls", write_time() - fall_time));
      end
    end else begin
      #(random_ns(0.0, RING_PERIOD_NS));
      rst_n = 1'b0;
      fall_time = $realtime;
    end

    // Write during the reset, at a place that each trial moves
    reset_cycles = 10 + random_below(5);
    frame_start = 1 + random_below(reset_cycles - 9);
    if (write_during) begin
      wait_ring_cycles(frame_start);
      ring_write(write_address, write_value);
      note($sformatf("register %02h written with %0d during the reset, %0.1f ns after rst_n fell", write_address, write_value,
                     write_time() - fall_time));
    end
    while ($realtime < fall_time + reset_cycles * RING_PERIOD_NS) begin
      @(ring_tick);
    end
    #(random_ns(0.0, RING_PERIOD_NS));
    feed_on = 1'b1;
    feed_position = 0;
    release_main_reset();
    bound_time = rise_time + bound_cycles * RING_PERIOD_NS;
    reference_time = rise_time;
    reference_name = "rst_n rose";
    if (write_during && write_time() >= rise_time) begin
      fail("bench error: the write did not take place inside the reset");
    end
    note($sformatf("rst_n rises after %0.1f ns; the case is fed from the first edge that accepts a sample; the load bound is %0d ring periods",
                   rise_time - fall_time, bound_cycles));

    // Watch LOADED, feed the case, drain the records and read the count
    poll_loaded(bound_time + STATUS_RING_CYCLES * RING_PERIOD_NS);
    wait_feed_done();
    wait_drained();
    wait_ring_cycles(STATUS_RING_CYCLES + 2);
    ring_read(REG_TRIGGER_COUNT, value);
    if (value != 32'(trigger_count)) begin
      fail($sformatf("TRIGGER_COUNT reads %0d after the release, the ports showed %0d triggers", value, trigger_count));
    end
    if (write_during) begin
      ring_read(write_address, value);
      if (value != write_value) begin
        fail($sformatf("register %02h reads %0d, written with %0d during the reset", write_address, value, write_value));
      end
    end
    note($sformatf("%0d triggers, %0d records after the release", trigger_count, record_last_edge.size()));

    // Judge the case's events against the load
    case (kind)
      KIND_CONTROL: begin
        if (trigger_count != 0) begin
          fail($sformatf("%0d triggers after the release with ENABLE 0 written during the reset", trigger_count));
        end
      end
      KIND_ENABLE, KIND_LOAD: begin
        judge_load("load_ring_periods");
      end
      default: begin
        judge_load(kind == KIND_CUT ? "load_ring_periods" : "");
        if (trigger_count == 0) begin
          fail($sformatf("no trigger after the release, though events come after sample %0d", new_pre + LATENCY));
        end
      end
    endcase
    feed_on = 1'b0;
    feed_limit = CASE_DEPTH;
  endtask

  task automatic run_main_reset(input main_kind_t kind);
    load_case("reset");
    for (int trial = 1; trial <= trials; trial++) begin
      main_reset_trial(kind, trial);
    end
  endtask

  // Short resets

  localparam int SHORT_VARIANTS = 7;
  localparam int SHORT_PRE_OLD = 3;
  localparam int SHORT_PRE_MID = 7;
  localparam int SHORT_PRE_NEW = 11;
  int short_trials = 2 * SHORT_VARIANTS;

  // Lengths in ring periods. With up to 0.1 more and a release up to two clk periods later, every
  // reset stays shorter than 3 periods.
  real short_lengths [7] = '{0.3, 0.6, 1.0, 1.5, 2.0, 2.3, 2.5};

  function automatic real short_length();
    return short_lengths[random_below($size(short_lengths))] + random_ns(0.0, 0.1);
  endfunction

  // Hold rst_n low for about the given ring periods and release it between two clk edges. The case
  // is fed from the release when feed is set, and otherwise no sample comes.
  task automatic short_reset(input real length, input bit feed, output realtime fall);
    rst_n = 1'b0;
    fall = $realtime;
    #(length * RING_PERIOD_NS);
    feed_on = feed;
    feed_position = 0;
    release_main_reset();
    if (rise_time - fall >= SHORT_RESET_RING_CYCLES * RING_PERIOD_NS) begin
      fail("bench error: a short reset lasted 3 ring periods or more");
    end
    note($sformatf("short reset of %0.2f ring periods", (rise_time - fall) / RING_PERIOD_NS));
  endtask

  // Start a short reset up to 1.2 ring periods after the next write takes place
  task automatic short_reset_after_write(input longint after_edge, input bit feed, output longint seen_edge,
                                         output realtime fall);
    wait (write_edge > after_edge && ring_cycle >= write_edge);
    seen_edge = write_edge;
    #(random_ns(0.5, 1.2 * RING_PERIOD_NS));
    note($sformatf("rst_n falls %0.1f ns after the write", $realtime - write_time()));
    short_reset(short_length(), feed, fall);
  endtask

  task automatic short_trial(input int trial);
    int variant;
    int final_pre;
    int reset_cycles;
    int bound_cycles;
    real length;
    realtime fall;
    realtime first_fall;
    longint seen_edge;
    longint earlier_edge;
    logic [31:0] value;

    // Configure the old image, and take the pre-trigger length of the last write as the only one allowed
    variant = (trial - 1) % SHORT_VARIANTS;
    note($sformatf("trial %0d, variant %0d", trial, variant));
    case (variant)
      0: final_pre = SHORT_PRE_OLD;
      1, 5, 6: final_pre = SHORT_PRE_NEW;
      default: final_pre = SHORT_PRE_MID;
    endcase
    new_enable = 1'b1;
    new_pre = SHORT_PRE_OLD;
    expected_pre = SHORT_PRE_OLD;
    expected_post = 0;
    configure(SHORT_PRE_OLD, 0, 1'b1);
    new_pre = final_pre;
    expected_pre = final_pre;
    loaded_read_time = -1;
    feed_limit = 800;
    #(random_ns(0.0, RING_PERIOD_NS));
    earlier_edge = write_edge;
    case (variant)

      // A short reset alone
      0: begin
        short_reset(short_length(), 1'b1, fall);
      end

      // A short reset just after a write, with its transfer under way
      1: begin
        fork
          ring_write(REG_PRE_LENGTH, 32'(SHORT_PRE_NEW));
          short_reset_after_write(earlier_edge, 1'b1, seen_edge, fall);
        join
      end

      // A short reset during the load after a long reset with a write in it, within 1.4 ring periods
      // of the release or later
      2, 3: begin
        rst_n = 1'b0;
        first_fall = $realtime;
        reset_cycles = 10 + random_below(5);
        wait_ring_cycles(1 + random_below(reset_cycles - 9));
        ring_write(REG_PRE_LENGTH, 32'(SHORT_PRE_MID));
        while ($realtime < first_fall + reset_cycles * RING_PERIOD_NS) begin
          @(ring_tick);
        end
        #(random_ns(0.0, RING_PERIOD_NS));
        feed_on = 1'b0;
        release_main_reset();
        note($sformatf("long reset of %0.2f ring periods with PRE_LENGTH written in it", (rise_time - first_fall) / RING_PERIOD_NS));
        if (variant == 2) begin
          #(random_ns(0.4 * RING_PERIOD_NS, 1.4 * RING_PERIOD_NS));
        end else begin
          #(random_ns(1.4 * RING_PERIOD_NS, 5.5 * RING_PERIOD_NS));
        end
        note($sformatf("second reset %0.2f ring periods after the release", ($realtime - rise_time) / RING_PERIOD_NS));
        short_reset(short_length(), 1'b1, fall);
      end

      // A short reset during the load after a short reset just after a write
      4: begin
        fork
          ring_write(REG_PRE_LENGTH, 32'(SHORT_PRE_MID));
          short_reset_after_write(earlier_edge, 1'b0, seen_edge, first_fall);
        join
        #(random_ns(0.4 * RING_PERIOD_NS, 5.5 * RING_PERIOD_NS));
        note($sformatf("second reset %0.2f ring periods after the release", ($realtime - rise_time) / RING_PERIOD_NS));
        short_reset(short_length(), 1'b1, fall);
      end

      // Two short resets, each just after one of two writes sent back to back
      5: begin
        fork
          begin
            ring_write(REG_PRE_LENGTH, 32'(SHORT_PRE_MID));
            ring_write(REG_PRE_LENGTH, 32'(SHORT_PRE_NEW));
          end
          begin
            short_reset_after_write(earlier_edge, 1'b0, seen_edge, first_fall);
            short_reset_after_write(seen_edge, 1'b1, seen_edge, fall);
          end
        join
      end

      // A short reset in which a write takes place. The command word is set seven ring edges before
      // the write.
      default: begin
        length = short_lengths[1 + random_below($size(short_lengths) - 1)] + random_ns(0.0, 0.1);
        earlier_edge = command_edge;
        fork
          ring_write(REG_PRE_LENGTH, 32'(SHORT_PRE_NEW));
          begin
            wait (command_edge > earlier_edge);
            #(7 * RING_PERIOD_NS - random_ns(0.1 * RING_PERIOD_NS, (length - 0.2) * RING_PERIOD_NS));
            short_reset(length, 1'b1, fall);
          end
        join
        if (write_time() <= fall || write_time() >= rise_time) begin
          fail("bench error: the write did not take place inside the short reset");
        end
        note($sformatf("PRE_LENGTH written %0.1f ns after rst_n fell", write_time() - fall));
      end
    endcase
    bound_cycles = LOAD_SHORT_RING_CYCLES;
    void'($value$plusargs("bound=%d", bound_cycles));
    bound_time = fall + bound_cycles * RING_PERIOD_NS;
    reference_time = fall;
    reference_name = "rst_n fell";
    note($sformatf("the case is fed from the first edge that accepts a sample; the load bound is %0.0f ring periods after rst_n fell",
                   (bound_time - fall) / RING_PERIOD_NS));

    // Feed the case, drain the records and read the count and the length
    wait_feed_done();
    wait_drained();
    wait_ring_cycles(STATUS_RING_CYCLES + 2);
    ring_read(REG_TRIGGER_COUNT, value);
    if (value != 32'(trigger_count)) begin
      fail($sformatf("TRIGGER_COUNT reads %0d after the release, the ports showed %0d triggers", value, trigger_count));
    end
    ring_read(REG_PRE_LENGTH, value);
    if (value != 32'(final_pre)) begin
      fail($sformatf("PRE_LENGTH reads %0d, last written with %0d", value, final_pre));
    end
    note($sformatf("%0d triggers, %0d records after the release", trigger_count, record_last_edge.size()));

    // Judge the events against the load
    judge_load("short_load_ring_periods");
    if (trigger_count == 0) begin
      fail($sformatf("no trigger after the release, though events come after sample %0d", final_pre + LATENCY));
    end
    feed_on = 1'b0;
    feed_limit = CASE_DEPTH;
  endtask

  task automatic run_short();
    load_case("reset");
    void'($value$plusargs("trials=%d", short_trials));
    for (int trial = 1; trial <= short_trials; trial++) begin
      short_trial(trial);
    end
  endtask

  // Ring reset

  int ring_reset_lengths [3] = '{20, 100, 220};

  // Whether a status value read at one time was the main domain's at some moment of the bound before it
  function automatic bit seen_recently(input bit is_count, input logic [31:0] value, input realtime read_at);
    realtime from;
    realtime held_until;
    from = read_at - STATUS_RING_CYCLES * RING_PERIOD_NS;
    for (int i = 0; i < history_time.size(); i++) begin
      held_until = (i + 1 < history_time.size()) ? history_time[i + 1] : read_at;
      if (history_time[i] > read_at || held_until < from) begin
        continue;
      end
      if (is_count ? (value == 32'(history_count[i])) : (value == history_index[i])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_ring_reset();
    int trial;
    int length;
    int count_at_fall;
    int first_register;
    int second_register;
    logic [31:0] value;
    realtime read_at;
    load_case("reset");
    new_pre = 0;
    new_enable = 1'b1;
    expected_pre = 0;
    expected_post = 10;
    trial = 0;
    foreach (ring_reset_lengths[i]) begin
      for (int order = 0; order < 2; order++) begin
        length = ring_reset_lengths[i] + random_below(3);
        first_register = order == 0 ? REG_TRIGGER_INDEX : REG_TRIGGER_COUNT;
        second_register = order == 0 ? REG_TRIGGER_COUNT : REG_TRIGGER_INDEX;
        trial++;

        // Restart the main domain with the case running
        configure(0, 10, 1'b1);
        rst_n = 1'b0;
        wait_ring_cycles(2);
        feed_on = 1'b1;
        feed_position = 0;
        release_main_reset();
        wait_ring_cycles(40 + random_below(10));
        #(random_ns(0.0, RING_PERIOD_NS));

        // Reset the ring while the main domain counts
        count_at_fall = trigger_count;
        ring_rst_n = 1'b0;
        note($sformatf("trial %0d: ring_rst_n low for about %0d ring periods, TRIGGER_COUNT %0d", trial, length, trigger_count));
        wait_ring_cycles(length);
        #(random_ns(1.0, RING_PERIOD_NS - 1.0));
        if (trigger_count == count_at_fall) begin
          fail("bench error: no trigger while ring_rst_n was low");
        end
        ring_rst_n = 1'b1;

        // Take the first frame the node can: its first edge out of reset samples the idle cycle, and
        // the frame's first word is set after the edge before it
        wait_ring_cycles(NODE_RELEASE_EDGES - 1);
        for (int k = 0; k < 2; k++) begin
          ring_read(k == 0 ? first_register : second_register, value);
          read_at = command_time();
          if (value != 0 && !seen_recently((k == 0 ? first_register : second_register) == REG_TRIGGER_COUNT, value,
                                           read_at)) begin
            fail($sformatf("%s reads %0d in frame %0d after the ring reset, neither 0 nor a value of the main domain within %0d ring periods",
                           (k == 0 ? first_register : second_register) == REG_TRIGGER_COUNT ? "TRIGGER_COUNT" : "TRIGGER_INDEX",
                           value, k + 1, STATUS_RING_CYCLES));
          end else begin
            note($sformatf("frame %0d after the ring reset: register %02h reads %0d (main domain %0d, %0d)", k + 1,
                           k == 0 ? first_register : second_register, value, trigger_count, last_trig_index));
          end
        end

        // Read both again once the reset values have stopped the trigger
        wait_ring_cycles(40);
        ring_read(REG_TRIGGER_COUNT, value);
        if (value != 32'(trigger_count)) begin
          fail($sformatf("TRIGGER_COUNT reads %0d once the main domain has stood still, expected %0d", value, trigger_count));
        end
        ring_read(REG_TRIGGER_INDEX, value);
        if (value != last_trig_index) begin
          fail($sformatf("TRIGGER_INDEX reads %0d once the main domain has stood still, expected %0d", value, last_trig_index));
        end
        wait_drained();
        feed_on = 1'b0;
      end
    end
  endtask

  // Watchdog
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    $fatal(1, "watchdog");
  end

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = default_case_dir();
    end
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("trials=%d", trials));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int i = 0; i < 8; i++) begin
      edge_index[i] = -1;
    end
    start_bench();
    case (test_name)
      "main_reset_control": run_main_reset(KIND_CONTROL);
      "main_reset_pre_length": run_main_reset(KIND_PRE_LENGTH);
      "main_reset_enable": run_main_reset(KIND_ENABLE);
      "main_reset_cut": run_main_reset(KIND_CUT);
      "main_reset_load": run_main_reset(KIND_LOAD);
      "main_reset_short": run_short();
      "ring_reset_status": run_ring_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (error_count != 0) begin
      $display("RESET TEST FAIL: %0d checks failed", error_count);
      $fatal(1, "checks failed");
    end
    note($sformatf("%0d records checked", records_done));
    $display("RESET TEST PASS");
    $finish;
  end

endmodule
