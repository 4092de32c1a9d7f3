// Elblag-TRIG top-level testbench

`timescale 1ns/1ps

module elblag_trig_tb;

  // Figures of the interface and trigger path specifications
  localparam int LATENCY = 16;
  localparam int BUFFER_SAMPLES = 3072;
  localparam int PRE_MAX = 3040 - LATENCY;
  localparam int SUM_MAX = 3040;
  localparam int LOAD_RING_CYCLES = 8;
  localparam int TRANSFER_IDLE_RING_CYCLES = 3;
  localparam int TRANSFER_RING_CYCLES = 10;
  localparam int STATUS_RING_CYCLES = 11;
  localparam int CLEAR_IDLE_RING_CYCLES = 14;
  localparam int CLEAR_RING_CYCLES = 21;
  localparam int RING_RESET_WAIT_CYCLES = 4;
  localparam int MAGNITUDE_BITS = 27;
  localparam real RING_PERIOD_NS = 50.0;

  // Bench limits
  localparam real RING_PHASE_NS = 13.377;
  localparam int MEMORY_DEPTH = 1 << 18;
  localparam int CASE_DEPTH = 1 << 15;
  localparam int CONFIG_WORDS = 4096;
  localparam int READ_AHEAD_MAX = 16;
  localparam int WRITE_DELAY_MAX = 4;
  localparam int STALL_SETTLE_EDGES = 32;
  localparam int DRAIN_START_LIMIT = 64;
  localparam int RING_REPLY_LIMIT = 12;
  localparam int BOUNDARY_POST = 12;
  localparam int BOUNDARY_DELAY_MAX = 48;

  // Three-valued expectations
  localparam int NO = 0;
  localparam int YES = 1;
  localparam int EITHER = 2;
  localparam int UNMODELLED = 3;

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
  localparam int REGISTERS = 64;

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
  logic m_cap_tready = 1'b0;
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
  real watchdog_ns = 3.0e6;
  bit keep_going = 1'b0;
  int error_count = 0;

  // Counters of both domains
  longint cycle = 0;
  longint ring_cycle = 0;
  event main_tick;
  event ring_tick;

  // Reporting
  function automatic void note(input string text);
    $display("%0d ns: %s", $time, text);
  endfunction

  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s (clk cycle %0d, ring cycle %0d, %0d ns)", reason, cycle, ring_cycle, $time);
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

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Register properties
  function automatic logic [31:0] reset_value(input int address);
    case (address)
      REG_THRESHOLD: return 32'hFFFF_FFFF;
      REG_SYNC_MASK: return 32'hFFFF_FFFF;
      REG_LOOP_GAINS: return 32'h0327_114A;
      REG_COEF_LO: return 32'hF0F6_467F;
      REG_COEF_HI: return 32'h01FD_0307;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(input int address);
    case (address)
      REG_CONTROL: return 32'h0000_0001;
      REG_SHIFT: return 32'h0000_000F;
      REG_THRESHOLD: return 32'hFFFF_FFFF;
      REG_SYNC_WORD_LO: return 32'hFFFF_FFFF;
      REG_SYNC_WORD_HI: return 32'hFFFF_FFFF;
      REG_SYNC_MASK: return 32'hFFFF_FFFF;
      REG_PRE_LENGTH: return 32'h0000_0FFF;
      REG_POST_LENGTH: return 32'h0000_0FFF;
      REG_LOOP_GAINS: return 32'hFFFF_FFFF;
      REG_COEF_LO: return 32'hFFFF_FFFF;
      REG_COEF_HI: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_config_register(input int address);
    return write_mask(address) != 0;
  endfunction

  function automatic bit is_status_register(input int address);
    return address == REG_STATUS || address == REG_TRIGGER_COUNT || address == REG_TRIGGER_INDEX;
  endfunction

  function automatic bit is_path_register(input int address);
    return is_config_register(address) && address != REG_CONTROL && address != REG_PRE_LENGTH
      && address != REG_POST_LENGTH;
  endfunction

  function automatic int effective_pre(input logic [31:0] pre_length);
    if (pre_length > PRE_MAX) begin
      return PRE_MAX;
    end
    return int'(pre_length);
  endfunction

  function automatic int effective_post(input int pre, input logic [31:0] post_length);
    int room;
    room = SUM_MAX - pre;
    if (room < 0) begin
      room = 0;
    end
    if (post_length > room) begin
      return room;
    end
    return int'(post_length);
  endfunction

  function automatic int both(input int first, input int second);
    if (first == NO || second == NO) begin
      return NO;
    end
    if (first == EITHER || second == EITHER) begin
      return EITHER;
    end
    return YES;
  endfunction

  // Sync word turned by 90 degrees, which leaves every correlation magnitude unchanged
  function automatic logic [63:0] rotate_word(input logic [63:0] word);
    logic [63:0] turned;
    for (int k = 0; k < 32; k++) begin
      turned[2 * k] = ~word[2 * k + 1];
      turned[2 * k + 1] = word[2 * k];
    end
    return turned;
  endfunction

  // Test case from the trigger path model
  logic [31:0] case_samples [CASE_DEPTH];
  logic [31:0] case_config [CONFIG_WORDS];
  bit case_event [CASE_DEPTH];
  string case_name = "";
  string case_dir = "";
  int case_length = 0;
  int case_events [$];
  logic [31:0] case_magnitudes [$];
  logic [31:0] case_shift;
  logic [63:0] case_coef;
  logic [63:0] case_sync;
  logic [31:0] case_mask;
  logic [31:0] case_threshold;
  logic [31:0] case_gains;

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
    string text;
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
    if (count < 0 || count + 12 > CONFIG_WORDS) begin
      fail($sformatf("case %s: event count %0d unreadable", name, count));
    end
    case_events.delete();
    case_magnitudes.delete();
    text = "";
    for (int i = 0; i < count; i++) begin
      if (case_config[12 + i] >= case_length) begin
        fail($sformatf("case %s: event %0d outside the stream", name, case_config[12 + i]));
      end
      case_event[case_config[12 + i]] = 1'b1;
      case_events.push_back(int'(case_config[12 + i]));
      if (i < 8) begin
        text = {text, $sformatf(" %0d", case_config[12 + i])};
      end else if (i == 8) begin
        text = {text, $sformatf(" ... (%0d events)", count)};
      end
    end
    if (count > 0 && 12 + 2 * count <= CONFIG_WORDS && case_config[12 + count] != 32'hDEAD_BEEF) begin
      for (int i = 0; i < count; i++) begin
        case_magnitudes.push_back(case_config[12 + count + i]);
      end
      text = {text, ", with their magnitudes"};
    end
    case_name = name;
    case_events_first = case_events.size() > 0 ? case_events[0] : -1;
    note($sformatf("case %s: %0d samples, TAPS %0d, events at%s", name, case_length, case_config[1], text));
  endtask

  // Main domain reset tracking
  bit main_in_reset = 1'b0;
  int release_edges = 0;
  bit main_active = 1'b0;
  bit outputs_in_reset = 1'b1;

  // Accepted samples, by sample index
  int next_index = 0;
  logic [31:0] sample_data [MEMORY_DEPTH];
  longint sample_edge [MEMORY_DEPTH];
  int edge_index [8];
  int unstored_sure_max = -1;
  int unstored_maybe_max = -1;
  int case_events_first = -1;
  realtime sample_time = 0;

  // Input feeder
  typedef enum int {FEED_OFF, FEED_CASE, FEED_RANDOM} feed_mode_t;
  feed_mode_t feed_mode = FEED_OFF;
  int valid_percent = 100;
  int case_position = 0;
  bit drive_valid = 1'b0;
  logic [31:0] drive_data = '0;
  bit drive_case = 1'b0;
  bit presented_case = 1'b0;

  // Trigger events waiting for their pulse edge
  typedef struct packed {
    int index;
    longint edge_number;
  } pending_event_t;
  pending_event_t pending_events [$];

  // Active configuration of the main domain, as far as the bench knows it
  logic [31:0] ring_shadow [REGISTERS];
  logic [31:0] active_config [REGISTERS];
  bit config_dirty [REGISTERS];
  bit config_pending = 1'b0;
  bit path_dirty = 1'b0;
  longint config_settle_ring_cycle = 0;
  int path_quiet_index = 0;
  int loaded_state = NO;
  longint loaded_deadline = 0;

  // Status expectations
  int trigger_count = 0;
  logic [31:0] last_trig_index = '0;
  int held_state = NO;
  int dropped_state = NO;
  longint held_clear_deadline = -1;
  longint dropped_clear_deadline = -1;
  bit held_set_after_clear = 1'b0;
  bit dropped_set_after_clear = 1'b0;
  longint status_changed_ring_cycle = 0;

  // Record in progress
  bit record_open = 1'b0;
  int record_count = 0;
  int rec_trigger;
  int rec_pre;
  int rec_post;
  int rec_first;
  int rec_length;
  int rec_beats;
  bit rec_started;
  longint rec_open_edge;
  longint rec_ready_edge;
  longint rec_first_beat_edge;
  longint rec_stall_since;
  longint rec_first_hold_edge;
  bit rec_ready_always;
  longint record_close_edge = -1000;
  bit hold_pending = 1'b0;
  logic [31:0] held_data;
  logic held_user;
  logic held_last;

  // Throughput figure
  longint figure_beats = 0;
  longint figure_cycles = 0;

  // Capture stream sink
  typedef enum int {READY_HIGH, READY_RANDOM, READY_PLAN} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 50;
  bit ready_force_low = 1'b0;
  longint ready_release_edge = -1;
  bit stall_at [int];
  bit next_stall_at [int];
  bit stall_done [int];
  bit drive_ready = 1'b1;

  // Raw bus
  int pt_valid_percent = 50;
  bit pt_history_valid [2];
  logic [127:0] pt_history_data [2];
  logic [127:0] pt_last_word;
  bit pt_last_known = 1'b0;
  bit pt_reset_seen = 1'b0;
  bit drive_pt_valid = 1'b0;
  logic [127:0] drive_pt_data = '0;

  function automatic void status_changed();
    status_changed_ring_cycle = ring_cycle;
  endfunction

  function automatic void note_held(input int how);
    if (held_state == YES || (held_state == EITHER && how == EITHER)) begin
      if (held_clear_deadline >= 0) begin
        held_set_after_clear = 1'b1;
      end
      return;
    end
    if (how == YES) begin
      held_state = YES;
    end else if (held_state == NO) begin
      held_state = EITHER;
    end
    if (held_clear_deadline >= 0) begin
      held_set_after_clear = 1'b1;
    end
    status_changed();
  endfunction

  function automatic void note_dropped(input int how);
    if (dropped_state == YES || (dropped_state == EITHER && how == EITHER)) begin
      if (dropped_clear_deadline >= 0) begin
        dropped_set_after_clear = 1'b1;
      end
      return;
    end
    if (how == YES) begin
      dropped_state = YES;
    end else if (dropped_state == NO) begin
      dropped_state = EITHER;
    end
    if (dropped_clear_deadline >= 0) begin
      dropped_set_after_clear = 1'b1;
    end
    status_changed();
  endfunction

  function automatic bit config_known(input int address);
    return !config_dirty[address];
  endfunction

  // Whether the case's trigger events stand for sample index
  function automatic int path_event_state(input int index);
    logic [63:0] sync;
    if (path_dirty || index < path_quiet_index) begin
      return EITHER;
    end
    if (active_config[REG_THRESHOLD] >= (32'd1 << MAGNITUDE_BITS) || active_config[REG_THRESHOLD] == 0
        || active_config[REG_SYNC_MASK] == 0) begin
      return NO;
    end
    if (case_name == "") begin
      return UNMODELLED;
    end
    sync = {active_config[REG_SYNC_WORD_HI], active_config[REG_SYNC_WORD_LO]};
    if (active_config[REG_SHIFT] != case_shift || {active_config[REG_COEF_HI], active_config[REG_COEF_LO]} != case_coef
        || active_config[REG_LOOP_GAINS] != case_gains || active_config[REG_SYNC_MASK] != case_mask
        || active_config[REG_THRESHOLD] != case_threshold) begin
      return UNMODELLED;
    end
    if (sync != case_sync && sync != rotate_word(case_sync) && sync != rotate_word(rotate_word(case_sync))
        && sync != rotate_word(rotate_word(rotate_word(case_sync)))) begin
      return UNMODELLED;
    end
    return YES;
  endfunction

  // Whether the samples of a record with this PRE_LENGTH were stored without a gap
  function automatic int window_state(input int index, input logic [31:0] pre_length);
    int start;
    start = index - LATENCY - effective_pre(pre_length);
    if (start < 0 || unstored_sure_max >= start) begin
      return NO;
    end
    if (unstored_maybe_max >= start) begin
      return EITHER;
    end
    return YES;
  endfunction

  // Qualification of an event at sample index, apart from the busy rule
  function automatic int qualify(input int index);
    int enabled;
    int window;
    if (!config_known(REG_CONTROL)) begin
      enabled = EITHER;
    end else begin
      enabled = active_config[REG_CONTROL][0] ? YES : NO;
    end
    if (!config_known(REG_PRE_LENGTH)) begin
      window = EITHER;
    end else begin
      window = window_state(index, active_config[REG_PRE_LENGTH]);
    end
    return both(both(enabled, loaded_state), window);
  endfunction

  // Start of an accepted record
  function automatic void open_record(input int trigger);
    int last;
    logic [31:0] pre_length;
    logic [31:0] post_length;
    pre_length = active_config[REG_PRE_LENGTH];
    post_length = active_config[REG_POST_LENGTH];

    // A trigger inside a transfer took the old image or the new one whole. Where only the new
    // PRE_LENGTH can qualify the event, the trigger shows that the record has the new lengths.
    if (!config_known(REG_PRE_LENGTH) || !config_known(REG_POST_LENGTH)) begin
      if (window_state(trigger + LATENCY, active_config[REG_PRE_LENGTH]) == NO
          && window_state(trigger + LATENCY, ring_shadow[REG_PRE_LENGTH]) == YES) begin
        pre_length = ring_shadow[REG_PRE_LENGTH];
        post_length = ring_shadow[REG_POST_LENGTH];
        note($sformatf("trigger sample %0d qualified by the PRE_LENGTH in transfer, %0d", trigger, pre_length));
      end else begin
        fail("bench error: record lengths were changing at a trigger");
      end
    end
    rec_trigger = trigger;
    rec_pre = effective_pre(pre_length);
    rec_post = effective_post(rec_pre, post_length);
    rec_first = trigger - rec_pre;
    rec_length = rec_pre + rec_post + 1;
    rec_beats = 0;
    rec_started = 1'b0;
    rec_open_edge = cycle;
    rec_stall_since = -1;
    rec_first_hold_edge = -1;
    rec_ready_always = ready_mode == READY_HIGH && !ready_force_low;
    last = trigger + rec_post;
    rec_ready_edge = (last < next_index) ? sample_edge[last] : -1;
    if (rec_first < 0) begin
      fail($sformatf("record of trigger %0d starts at sample %0d, before the reset", trigger, rec_first));
    end
    record_open = 1'b1;
    record_count++;
    trigger_count++;
    last_trig_index = trigger;
    stall_at = next_stall_at;
    next_stall_at.delete();
    stall_done.delete();
    status_changed();
    note($sformatf("record %0d: trigger sample %0d, pre %0d, post %0d", record_count, trigger, rec_pre, rec_post));
  endfunction

  // Outputs while the main domain is in reset
  function automatic void check_reset_outputs();
    if (m_cap_tvalid || m_cap_tuser || m_cap_tlast || trig_pulse || pt_out_valid) begin
      fail($sformatf("main domain in reset: m_cap_tvalid %0b tuser %0b tlast %0b trig_pulse %0b pt_out_valid %0b",
                     m_cap_tvalid, m_cap_tuser, m_cap_tlast, trig_pulse, pt_out_valid));
    end
    if (trig_index != 0 || m_cap_tdata != 0) begin
      fail($sformatf("main domain in reset: trig_index %0d, m_cap_tdata %08h, expected 0", trig_index, m_cap_tdata));
    end
  endfunction

  // Trigger pulse and index against the case's events
  function automatic void check_trigger_output();
    int index;
    int existence;
    int outcome;
    int qualified;
    bit busy;
    longint event_edge;
    event_edge = cycle - 3;
    index = edge_index[int'(event_edge & 7)];
    existence = NO;
    if (pending_events.size() > 0 && pending_events[0].edge_number < event_edge) begin
      fail("bench error: trigger event left unjudged");
      void'(pending_events.pop_front());
    end
    if (pending_events.size() > 0 && pending_events[0].edge_number == event_edge) begin
      void'(pending_events.pop_front());
      existence = path_event_state(index);
      if (existence == UNMODELLED) begin
        fail("bench error: case events judged under a configuration other than the case's");
        existence = EITHER;
      end
    end else if (index >= 0) begin
      existence = path_event_state(index);
      if (existence == YES) begin
        existence = NO;
      end else if (existence == UNMODELLED) begin
        existence = EITHER;
      end
    end
    outcome = NO;
    if (existence != NO) begin
      qualified = both(existence, qualify(index));
      busy = record_open || record_close_edge > event_edge + 1;
      if (busy) begin
        if (qualified != NO) begin
          note_dropped(qualified);
        end
      end else begin
        outcome = qualified;
      end
    end
    if (trig_pulse) begin
      if (outcome == NO) begin
        fail($sformatf("unexpected trig_pulse (trig_index %0d, sample %0d accepted three edges earlier)", trig_index, index));
      end else if (trig_index != index - LATENCY) begin
        fail($sformatf("trig_index %0d, expected %0d (event at sample %0d)", trig_index, index - LATENCY, index));
      end
      open_record(int'(trig_index));
    end else begin
      if (outcome == YES) begin
        fail($sformatf("missing trig_pulse for the event at sample %0d (trigger sample %0d)", index, index - LATENCY));
      end
      if (trig_index != last_trig_index) begin
        fail($sformatf("trig_index changed to %0d without a pulse, expected %0d", trig_index, last_trig_index));
      end
    end
  endfunction

  // Capture stream beats against the accepted samples
  function automatic void check_capture_stream();
    int index;
    bit expected_user;
    bit expected_last;
    longint started_after;
    if (hold_pending) begin
      if (!m_cap_tvalid) begin
        fail("m_cap_tvalid fell while its beat was stalled");
      end else if (m_cap_tdata != held_data || m_cap_tuser != held_user || m_cap_tlast != held_last) begin
        fail($sformatf("stalled beat changed: %08h %0b %0b became %08h %0b %0b", held_data, held_user, held_last,
                       m_cap_tdata, m_cap_tuser, m_cap_tlast));
      end
    end
    if (record_open) begin
      if (!m_cap_tready) begin
        rec_ready_always = 1'b0;
        if (rec_stall_since < 0) begin
          rec_stall_since = cycle;
        end
      end else begin
        rec_stall_since = -1;
      end
    end
    if (m_cap_tvalid) begin
      if (!record_open) begin
        fail($sformatf("m_cap_tvalid with no record open (tdata %08h)", m_cap_tdata));
      end else begin
        if (!rec_started) begin
          rec_started = 1'b1;
          if (rec_ready_edge < 0 || cycle <= rec_ready_edge) begin
            fail($sformatf("record %0d drained before its last post-trigger sample %0d was accepted", record_count,
                           rec_trigger + rec_post));
          end
        end
        if (!m_cap_tready) begin
          stall_done[rec_beats] = 1'b1;
        end else begin
          index = rec_first + rec_beats;
          expected_user = rec_beats == rec_pre;
          expected_last = rec_beats == rec_length - 1;
          if (m_cap_tdata != sample_data[index] || m_cap_tuser != expected_user || m_cap_tlast != expected_last) begin
            fail($sformatf("record %0d beat %0d (sample %0d): tdata %08h tuser %0b tlast %0b, expected %08h %0b %0b",
                           record_count, rec_beats, index, m_cap_tdata, m_cap_tuser, m_cap_tlast, sample_data[index],
                           expected_user, expected_last));
          end
          if (rec_beats == 0) begin
            rec_first_beat_edge = cycle;
          end
          rec_beats++;
          if (expected_last) begin
            record_open = 1'b0;
            record_close_edge = cycle;
            figure_beats += rec_length;
            figure_cycles += cycle - rec_first_beat_edge + 1;
            status_changed();
          end
        end
      end
    end else if (record_open) begin
      if (rec_started) begin
        fail($sformatf("m_cap_tvalid low inside record %0d after %0d of %0d beats", record_count, rec_beats, rec_length));
      end
      started_after = (rec_ready_edge > rec_open_edge) ? rec_ready_edge : rec_open_edge;
      if (rec_ready_edge >= 0 && cycle > started_after + DRAIN_START_LIMIT) begin
        fail($sformatf("record %0d did not start within %0d cycles of its last sample", record_count, DRAIN_START_LIMIT));
        rec_started = 1'b1;
      end
    end
    hold_pending = m_cap_tvalid && !m_cap_tready;
    held_data = m_cap_tdata;
    held_user = m_cap_tuser;
    held_last = m_cap_tlast;
  endfunction

  // Classify each accepted sample as stored, not stored or unknown. A sample is taken as not stored
  // only deep in a long stall, allowing the design up to READ_AHEAD_MAX beats read ahead of the pins
  // and WRITE_DELAY_MAX cycles from acceptance to the write.
  function automatic void classify_sample(input int index);
    int offset;
    if (!record_open) begin
      return;
    end
    offset = index - rec_first;
    if (rec_ready_always || offset < BUFFER_SAMPLES + rec_beats) begin
      return;
    end
    if (rec_stall_since >= 0 && cycle >= rec_stall_since + STALL_SETTLE_EDGES
        && (rec_first_hold_edge < 0 || rec_first_hold_edge >= rec_stall_since)
        && offset >= BUFFER_SAMPLES + rec_beats + READ_AHEAD_MAX && rec_beats + READ_AHEAD_MAX < rec_length
        && ready_force_low && ready_release_edge > cycle + WRITE_DELAY_MAX) begin
      unstored_sure_max = index;
      note_held(YES);
    end else begin
      unstored_maybe_max = index;
      note_held(EITHER);
    end
    if (rec_first_hold_edge < 0) begin
      rec_first_hold_edge = cycle;
    end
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
    sample_edge[next_index] = cycle;
    if (next_index == case_events_first) begin
      sample_time = $realtime;
    end
    edge_index[slot] = next_index;
    classify_sample(next_index);
    if (record_open && rec_ready_edge < 0 && next_index == rec_trigger + rec_post) begin
      rec_ready_edge = cycle;
    end
    if (presented_case) begin
      if (case_position != next_index) begin
        fail("bench error: case stream not aligned with the sample index");
      end
      if (case_event[case_position]) begin
        pending_events.push_back('{next_index, cycle});
      end
      case_position++;
    end
    next_index++;
  endfunction

  // Raw bus, two cycles later
  function automatic void check_pass_through();
    if (!rst_n && !pt_reset_seen && pt_history_valid[1] && pt_out_data == pt_history_data[1]) begin
      pt_last_word = pt_out_data;
      pt_last_known = 1'b1;
    end
    pt_reset_seen = !rst_n;
    if (cycle > 2) begin
      if (outputs_in_reset) begin
        if (pt_out_valid) begin
          fail("pt_out_valid high in reset");
        end
      end else if (pt_out_valid != pt_history_valid[1]) begin
        fail($sformatf("pt_out_valid %0b, pt_in_valid two cycles earlier %0b", pt_out_valid, pt_history_valid[1]));
      end
      if (pt_out_valid && !outputs_in_reset) begin
        if (pt_out_data != pt_history_data[1]) begin
          fail($sformatf("pt_out_data %032h, expected %032h", pt_out_data, pt_history_data[1]));
        end
        pt_last_word = pt_out_data;
        pt_last_known = 1'b1;
      end else if (pt_last_known && pt_out_data != pt_last_word) begin
        fail($sformatf("pt_out_data changed to %032h while pt_out_valid was low", pt_out_data));
      end
    end
    pt_history_valid[1] = pt_history_valid[0];
    pt_history_data[1] = pt_history_data[0];
    pt_history_valid[0] = main_active && pt_in_valid;
    pt_history_data[0] = pt_in_data;
    if (!rst_n) begin
      pt_history_valid[0] = 1'b0;
      pt_history_valid[1] = 1'b0;
    end
  endfunction

  // Next input values
  function automatic void plan_inputs();
    bit accepting_next;
    accepting_next = rst_n && release_edges + 1 >= 3;
    drive_case = 1'b0;
    drive_data = random_word();
    if (!accepting_next) begin
      drive_valid = chance(70);
    end else if (feed_mode == FEED_CASE) begin
      drive_valid = 1'b0;
      if (case_position < case_length && chance(valid_percent)) begin
        drive_valid = 1'b1;
        drive_data = case_samples[case_position];
        drive_case = 1'b1;
      end
    end else if (feed_mode == FEED_RANDOM) begin
      drive_valid = chance(valid_percent);
    end else begin
      drive_valid = 1'b0;
    end

    if (ready_force_low && (ready_release_edge < 0 || cycle + 1 < ready_release_edge)) begin
      drive_ready = 1'b0;
    end else begin
      if (ready_force_low) begin
        ready_force_low = 1'b0;
        ready_release_edge = -1;
      end
      case (ready_mode)
        READY_RANDOM: drive_ready = chance(ready_percent);
        READY_PLAN: drive_ready = !(record_open && stall_at.exists(rec_beats) && !stall_done.exists(rec_beats));
        default: drive_ready = 1'b1;
      endcase
    end
    if (!rst_n) begin
      drive_ready = chance(50);
    end

    drive_pt_valid = chance(pt_valid_percent);
    drive_pt_data = {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic void main_reset_seen();
    if (record_open) begin
      note($sformatf("record %0d abandoned by the main reset after %0d of %0d beats", record_count, rec_beats, rec_length));
    end
    next_index = 0;
    case_position = 0;
    pending_events.delete();
    for (int i = 0; i < 8; i++) begin
      edge_index[i] = -1;
    end
    record_open = 1'b0;
    record_close_edge = -1000;
    hold_pending = 1'b0;
    unstored_sure_max = -1;
    unstored_maybe_max = -1;
    trigger_count = 0;
    last_trig_index = '0;
    held_state = NO;
    dropped_state = NO;
    held_clear_deadline = -1;
    dropped_clear_deadline = -1;
    loaded_state = NO;
    status_changed();
  endfunction

  function automatic void main_release_seen();
    last_transfer_ring_cycle = ring_cycle + LOAD_RING_CYCLES;
    loaded_state = EITHER;
    loaded_deadline = ring_cycle + LOAD_RING_CYCLES + 2;
    if (config_pending && config_settle_ring_cycle < loaded_deadline) begin
      config_settle_ring_cycle = loaded_deadline;
    end
    status_changed_ring_cycle = ring_cycle + 6;
  endfunction

  // Main clock edge
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!main_in_reset) begin
        main_in_reset = 1'b1;
        main_reset_seen();
      end
      release_edges = 0;
    end else begin
      if (main_in_reset) begin
        main_in_reset = 1'b0;
        main_release_seen();
      end
      if (release_edges < 1000000) begin
        release_edges++;
      end
    end
    main_active = rst_n && release_edges >= 3;
    outputs_in_reset = !rst_n || release_edges <= 3;
    if (cycle > 2 && outputs_in_reset) begin
      check_reset_outputs();
    end
    if (!outputs_in_reset) begin
      check_trigger_output();
      check_capture_stream();
    end
    accept_input();
    check_pass_through();
    plan_inputs();
    -> main_tick;
  end

  // Drive inputs at the falling edge, so that registers behind clock gates never race the bench
  always @(negedge clk) begin
    s_iq_tvalid <= drive_valid;
    s_iq_tdata <= drive_data;
    presented_case = drive_case;
    m_cap_tready <= drive_ready;
    pt_in_valid <= drive_pt_valid;
    pt_in_data <= drive_pt_data;
  end

  // Ring node model
  bit ring_in_reset = 1'b0;
  int ring_release_edges = 0;
  bit node_active = 1'b0;
  bit expect_valid [4];
  logic [7:0] expect_data [4];
  bit expect_any [4];
  bit frame_seen_idle = 1'b0;
  bit frame_open = 1'b0;
  int frame_position = 0;
  logic [7:0] frame_hop;
  logic [7:0] frame_command;
  bit frame_target;
  logic [31:0] frame_data;
  logic [31:0] frame_read_value;
  bit frame_read_known;
  logic [7:0] reply_build [$];
  logic [7:0] reply_words [$];
  int reply_lengths [$];
  int executed_writes = 0;
  bit write_due = 1'b0;
  int write_address;
  logic [31:0] write_value;
  longint ring_last_word_cycle = 0;
  longint last_transfer_ring_cycle = 0;
  longint clear_ring_cycle = 0;
  realtime write_time = 0;
  bit ring_drive_valid = 1'b0;
  logic [7:0] ring_drive_data = '0;

  function automatic logic [31:0] read_model(input int address);
    if (is_config_register(address)) begin
      return ring_shadow[address];
    end
    return 32'h0;
  endfunction

  function automatic void note_config_write();
    int bound;
    for (int address = 0; address < REGISTERS; address++) begin
      if (ring_shadow[address] != active_config[address]) begin
        config_dirty[address] = 1'b1;
        if (is_path_register(address)) begin
          path_dirty = 1'b1;
        end
      end
    end
    if (ring_cycle < last_transfer_ring_cycle + TRANSFER_RING_CYCLES + 2) begin
      bound = TRANSFER_RING_CYCLES + 1;
    end else begin
      bound = TRANSFER_IDLE_RING_CYCLES + 1;
    end
    last_transfer_ring_cycle = ring_cycle;
    config_pending = 1'b1;
    if (config_settle_ring_cycle < ring_cycle + bound) begin
      config_settle_ring_cycle = ring_cycle + bound;
    end
  endfunction

  function automatic void execute_write(input int address, input logic [31:0] value);
    int bound;
    executed_writes++;
    write_time = $realtime;
    if (address == REG_STATUS) begin
      clear_ring_cycle = ring_cycle;
      bound = (ring_cycle < last_transfer_ring_cycle + TRANSFER_RING_CYCLES + 2) ? CLEAR_RING_CYCLES : CLEAR_IDLE_RING_CYCLES;
      if (value[0]) begin
        if (held_state != NO) begin
          held_state = EITHER;
        end
        held_clear_deadline = ring_cycle + bound;
        held_set_after_clear = 1'b0;
      end
      if (value[1]) begin
        if (dropped_state != NO) begin
          dropped_state = EITHER;
        end
        dropped_clear_deadline = ring_cycle + bound;
        dropped_set_after_clear = 1'b0;
      end
      note_config_write();
      status_changed();
    end else if (is_config_register(address)) begin
      ring_shadow[address] = value & write_mask(address);
      note_config_write();
    end
  endfunction

  function automatic void ring_reset_seen();
    for (int i = 0; i < 4; i++) begin
      expect_valid[i] = 1'b0;
      expect_any[i] = 1'b0;
    end
    frame_seen_idle = 1'b0;
    frame_open = 1'b0;
    for (int address = 0; address < REGISTERS; address++) begin
      ring_shadow[address] = reset_value(address);
    end
    note_config_write();
  endfunction

  function automatic void check_ring_output();
    int slot;
    slot = int'(ring_cycle & 3);
    if (ring_cycle > 2) begin
      if (ring_out_valid != expect_valid[slot]) begin
        fail($sformatf("ring_out_valid %0b, expected %0b (ring_out_data %02h, expected %02h)", ring_out_valid,
                       expect_valid[slot], ring_out_data, expect_data[slot]));
      end else if (ring_out_valid && !expect_any[slot] && ring_out_data != expect_data[slot]) begin
        fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data, expect_data[slot]));
      end else if (!ring_out_valid && ring_out_data != 0) begin
        fail($sformatf("ring_out_data %02h while ring_out_valid is low", ring_out_data));
      end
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
    expect_valid[slot] = 1'b0;
    expect_any[slot] = 1'b0;
  endfunction

  function automatic void model_ring_input();
    int out_slot;
    int first_slot;
    logic [7:0] word;
    out_slot = int'((ring_cycle + 2) & 3);
    first_slot = int'((ring_cycle + 1) & 3);
    if (write_due && ring_rst_n) begin
      execute_write(write_address, write_value);
    end
    write_due = 1'b0;
    if (!node_active) begin
      return;
    end
    if (!ring_in_valid) begin
      if (frame_open && frame_position == 6 && frame_target && frame_command[6]) begin
        write_due = 1'b1;
        write_address = int'(frame_command[5:0]);
        write_value = frame_data;
      end
      frame_open = 1'b0;
      frame_seen_idle = 1'b1;
      return;
    end
    if (!frame_seen_idle) begin
      return;
    end
    if (!frame_open) begin
      frame_open = 1'b1;
      frame_position = 0;
    end
    word = ring_in_data;
    expect_valid[out_slot] = 1'b1;
    expect_any[out_slot] = 1'b0;
    expect_data[out_slot] = word;
    case (frame_position)
      0: begin
        frame_hop = word;
        frame_target = 1'b0;
        if (word != 0) begin
          expect_data[out_slot] = word - 8'd1;
        end
      end
      1: begin
        frame_command = word;
        frame_target = !word[7] && frame_hop == 0;
        expect_data[first_slot] = (frame_hop == 0) ? frame_hop : frame_hop - 8'd1;
        expect_any[first_slot] = 1'b0;
        if (frame_target) begin
          expect_data[out_slot] = word | 8'h80;
        end
        if (frame_target && !word[6]) begin
          frame_read_value = read_model(int'(word[5:0]));
          frame_read_known = !is_status_register(int'(word[5:0]));
        end
      end
      2, 3, 4, 5: begin
        frame_data = {frame_data[23:0], word};
        if (frame_target && !frame_command[6]) begin
          expect_data[out_slot] = frame_read_value[8 * (5 - frame_position) +: 8];
          expect_any[out_slot] = !frame_read_known;
        end
      end
      default: begin
      end
    endcase
    if (frame_position < 1000) begin
      frame_position++;
    end
  endfunction

  function automatic void update_knowledge();
    bit path_changed;
    if (!ring_rst_n) begin
      config_settle_ring_cycle = ring_cycle + RING_RESET_WAIT_CYCLES + LOAD_RING_CYCLES + 6;
      last_transfer_ring_cycle = config_settle_ring_cycle;
      status_changed_ring_cycle = ring_cycle + 4;
    end
    if (config_pending && ring_cycle >= config_settle_ring_cycle) begin
      path_changed = 1'b0;
      for (int address = 0; address < REGISTERS; address++) begin
        if (config_dirty[address] && is_path_register(address)) begin
          path_changed = 1'b1;
        end
        active_config[address] = ring_shadow[address];
        config_dirty[address] = 1'b0;
      end
      config_pending = 1'b0;
      path_dirty = 1'b0;
      if (path_changed) begin
        path_quiet_index = next_index + LATENCY + 4;
      end
    end
    if (loaded_state == EITHER && ring_cycle >= loaded_deadline) begin
      loaded_state = YES;
      status_changed();
    end
    if (held_clear_deadline >= 0 && ring_cycle >= held_clear_deadline) begin
      held_state = held_set_after_clear ? EITHER : NO;
      held_clear_deadline = -1;
      status_changed();
    end
    if (dropped_clear_deadline >= 0 && ring_cycle >= dropped_clear_deadline) begin
      dropped_state = dropped_set_after_clear ? EITHER : NO;
      dropped_clear_deadline = -1;
      status_changed();
    end
  endfunction

  // Ring clock edge
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_reset_seen();
      end
      for (int i = 0; i < 4; i++) begin
        expect_valid[i] = 1'b0;
      end
      frame_seen_idle = 1'b0;
      frame_open = 1'b0;
      ring_release_edges = 0;
    end else begin
      ring_in_reset = 1'b0;
      if (ring_release_edges < 1000000) begin
        ring_release_edges++;
      end
    end
    node_active = ring_rst_n && ring_release_edges >= 3;
    check_ring_output();
    model_ring_input();
    update_knowledge();
    -> ring_tick;
  end

  always @(negedge ring_clk) begin
    ring_in_valid <= ring_drive_valid;
    ring_in_data <= ring_drive_data;
  end

  // Ring master
  function automatic words_t frame(input int hop, input logic [7:0] command, input logic [31:0] value);
    words_t words;
    words = {8'(hop), command, value[31:24], value[23:16], value[15:8], value[7:0]};
    return words;
  endfunction

  task automatic ring_send(input words_t words, input int idle_cycles = 1);
    foreach (words[i]) begin
      @(ring_tick);
      ring_drive_valid = 1'b1;
      ring_drive_data = words[i];
      ring_last_word_cycle = ring_cycle + 1;
    end
    repeat (idle_cycles) begin
      @(ring_tick);
      ring_drive_valid = 1'b0;
      ring_drive_data = random_word();
    end
  endtask

  task automatic ring_flush();
    while (ring_cycle < ring_last_word_cycle + 4) begin
      @(ring_tick);
    end
    reply_words.delete();
    reply_lengths.delete();
  endtask

  task automatic ring_take(output words_t words);
    longint limit;
    int length;
    limit = ring_cycle + RING_REPLY_LIMIT;
    while (reply_lengths.size() == 0) begin
      @(ring_tick);
      if (ring_cycle > limit) begin
        fail("no frame came back on ring_out");
        words = {};
        return;
      end
    end
    length = reply_lengths.pop_front();
    words = {};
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
    ring_flush();
    sent = frame(0, {2'b01, 6'(address)}, value);
    ring_send(sent);
    ring_take(reply);
    sent[1] = sent[1] | 8'h80;
    if (reply != sent) begin
      fail($sformatf("write of register %02h: reply%s, expected%s", address, show_words(reply), show_words(sent)));
    end
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    words_t reply;
    ring_flush();
    ring_send(frame(0, {2'b00, 6'(address)}, random_word()));
    ring_take(reply);
    value = 32'h0;
    if (reply.size() != 6 || reply[0] != 8'h00 || reply[1] != {2'b10, 6'(address)}) begin
      fail($sformatf("read of register %02h: reply%s", address, show_words(reply)));
    end else begin
      value = {reply[2], reply[3], reply[4], reply[5]};
    end
  endtask

  task automatic ring_expect(input int address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic check_all_registers(input string where);
    for (int address = 0; address < 16; address++) begin
      if (!is_status_register(address)) begin
        ring_expect(address, read_model(address));
      end
    end
    ring_expect('h1F, 32'h0);
    ring_expect('h3F, 32'h0);
    note($sformatf("%s: configuration registers read back", where));
  endtask

  // Status registers, once the main domain's state has stood still long enough
  task automatic check_status(input string where);
    logic [31:0] status;
    logic [31:0] count;
    logic [31:0] index;
    logic [31:0] expected;
    logic [31:0] care;
    longint mark;
    longint limit;
    limit = ring_cycle + 4000;
    forever begin
      while (ring_cycle < status_changed_ring_cycle + STATUS_RING_CYCLES) begin
        @(ring_tick);
      end
      mark = status_changed_ring_cycle;
      ring_read(REG_STATUS, status);
      ring_read(REG_TRIGGER_COUNT, count);
      ring_read(REG_TRIGGER_INDEX, index);
      if (status_changed_ring_cycle == mark) begin
        break;
      end
      if (ring_cycle > limit) begin
        fail("bench error: status never stood still");
        return;
      end
    end
    expected = '0;
    care = 32'hFFFF_FFFF;
    if (held_state == EITHER) begin
      care[0] = 1'b0;
    end
    expected[0] = held_state == YES;
    if (dropped_state == EITHER) begin
      care[1] = 1'b0;
    end
    expected[1] = dropped_state == YES;
    expected[8] = record_open;
    if (loaded_state == EITHER) begin
      care[9] = 1'b0;
    end
    expected[9] = loaded_state == YES;
    if ((status & care) != (expected & care)) begin
      fail($sformatf("%s: STATUS %08h, expected %08h (mask %08h)", where, status, expected, care));
    end
    if (count != trigger_count) begin
      fail($sformatf("%s: TRIGGER_COUNT %0d, expected %0d", where, count, trigger_count));
    end
    if (index != last_trig_index) begin
      fail($sformatf("%s: TRIGGER_INDEX %0d, expected %0d", where, index, last_trig_index));
    end
    note($sformatf("%s: STATUS %08h, TRIGGER_COUNT %0d, TRIGGER_INDEX %0d", where, status, count, index));
  endtask

  // Clear sticky bits and read STATUS at the specification's bound
  task automatic clear_sticky(input logic [31:0] bits);
    logic [31:0] status;
    ring_write(REG_STATUS, bits);
    while (ring_cycle + 1 < clear_ring_cycle + CLEAR_IDLE_RING_CYCLES) begin
      @(ring_tick);
    end
    ring_read(REG_STATUS, status);
    if ((status & bits) != 0) begin
      fail($sformatf("STATUS %08h %0d ring cycles after the write of %08h", status, CLEAR_IDLE_RING_CYCLES, bits));
    end
  endtask

  // Sequencing
  task automatic wait_cycles(input int count);
    repeat (count) @(main_tick);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_index(input int index);
    longint limit;
    limit = cycle + 200000;
    while (next_index < index) begin
      @(main_tick);
      if (cycle > limit) begin
        fail($sformatf("bench error: sample %0d never accepted", index));
        return;
      end
    end
  endtask

  task automatic wait_settled();
    longint limit;
    limit = ring_cycle + 400;
    while (config_pending || loaded_state != YES) begin
      @(ring_tick);
      if (ring_cycle > limit) begin
        fail("bench error: configuration never settled");
        return;
      end
    end
  endtask

  task automatic wait_quiet();
    longint limit;
    limit = cycle + 100000;
    while (record_open || pending_events.size() > 0) begin
      @(main_tick);
      if (cycle > limit) begin
        fail("records still open");
        return;
      end
    end
    wait_cycles(8);
  endtask

  task automatic wait_record_count(input int count);
    longint limit;
    limit = cycle + 200000;
    while (record_count < count) begin
      @(main_tick);
      if (cycle > limit) begin
        fail($sformatf("record %0d never opened", count));
        return;
      end
    end
  endtask

  task automatic wait_beats(input int beats);
    longint limit;
    limit = cycle + 200000;
    while (!record_open || rec_beats < beats) begin
      @(main_tick);
      if (cycle > limit) begin
        fail($sformatf("bench error: beat %0d never reached", beats));
        return;
      end
    end
  endtask

  task automatic pulse_main_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    while (release_edges < 3) begin
      @(main_tick);
    end
  endtask

  task automatic pulse_ring_reset(input int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring reset released while a long frame is on ring_in, which the node must ignore
  task automatic ring_reset_across_frame(input int low_cycles);
    words_t junk;
    for (int i = 0; i < low_cycles + 8; i++) begin
      junk.push_back(8'(random_word()));
    end
    fork
      ring_send(junk);
      begin
        wait_ring_cycles(2);
        pulse_ring_reset(low_cycles);
      end
    join
    wait_ring_cycles(4);
    ring_flush();
  endtask

  task automatic start_bench();
    note($sformatf("start: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    wait_ring_cycles(4);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ring_cycles(6);
    @(negedge clk);
    rst_n = 1'b1;
    wait_settled();
    wait_ring_cycles(4);
    note("both domains out of reset");
  endtask

  task automatic configure_case(input int pre, input int post, input bit enable);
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
    wait_settled();
    note($sformatf("configured for case %s: PRE_LENGTH %0d, POST_LENGTH %0d, ENABLE %0b", case_name, pre, post, enable));
  endtask

  task automatic set_lengths(input int pre, input int post);
    ring_write(REG_PRE_LENGTH, pre);
    ring_write(REG_POST_LENGTH, post);
  endtask

  // Feed the case from sample index 0, or on from where it stopped
  task automatic play_case(input int percent, input int stop_index = -1, input bit resume = 1'b0);
    longint limit;
    if (next_index != (resume ? case_position : 0)) begin
      fail("bench error: a case must start at sample 0");
    end
    note($sformatf("%s case %s at %0d%% valid%s", resume ? "resume" : "play", case_name, percent,
                   stop_index >= 0 ? $sformatf(", up to sample %0d", stop_index) : ""));
    valid_percent = percent;
    feed_mode = FEED_CASE;
    limit = cycle + 400000;
    while (case_position < case_length && (stop_index < 0 || next_index < stop_index)) begin
      @(main_tick);
      if (cycle > limit) begin
        fail("bench error: case never finished");
        break;
      end
    end
    feed_mode = FEED_OFF;
  endtask

  // Main reset with the case presented from the first edge that accepts a sample
  task automatic reset_and_play(input int percent, input int stop_index = -1);
    @(negedge clk);
    rst_n = 1'b0;
    @(main_tick);
    fork
      play_case(percent, stop_index);
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic restart_main();
    pulse_main_reset(4);
    wait_settled();
  endtask

  // Runs
  task automatic run_workload();
    load_case("stream");
    configure_case(1500, 1000, 1'b1);
    ready_mode = READY_HIGH;
    pt_valid_percent = 50;
    figure_beats = 0;
    figure_cycles = 0;
    play_case(100);
    wait_quiet();
    if (record_count != case_events.size()) begin
      fail($sformatf("%0d records, expected %0d", record_count, case_events.size()));
    end
    check_status("workload");
    if (figure_cycles == 0) begin
      fail("no record delivered");
    end else begin
      $display("FIGURE samples_per_kcycle %0d", (figure_beats * 1000) / figure_cycles);
    end
  endtask

  task automatic run_gapped();
    load_case("stream");
    configure_case(2000, 1040, 1'b1);
    ready_mode = READY_HIGH;
    play_case(60);
    wait_quiet();
    if (figure_beats != figure_cycles) begin
      fail($sformatf("drain took %0d cycles for %0d beats", figure_cycles, figure_beats));
    end
    note($sformatf("gapped input: %0d beats in %0d cycles", figure_beats, figure_cycles));
    check_status("gapped, long records");
  endtask

  task automatic run_stalls();
    int first;
    load_case("stream");
    configure_case(30, 30, 1'b1);

    // Sweep single-cycle stalls over every beat, three records apart
    ready_mode = READY_PLAN;
    for (int beat = 0; beat < 61; beat += 3) begin
      next_stall_at[beat] = 1'b1;
    end
    fork
      play_case(100);
      begin
        for (int plan = 1; plan < 3; plan++) begin
          wait_record_count(plan);
          for (int beat = plan; beat < 61; beat += 3) begin
            next_stall_at[beat] = 1'b1;
          end
          note($sformatf("next record stalls at beats %0d, %0d, %0d ...", plan, plan + 3, plan + 6));
        end
        wait_record_count(3);
        while (record_open) begin
          @(main_tick);
        end
        note("random m_cap_tready from here");
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        set_lengths(600, 400);
      end
    join
    wait_quiet();
    check_status("stall sweep and random stalls");

    // A stall long enough for the writer to hold
    set_lengths(1000, 2);
    ready_mode = READY_HIGH;
    restart_main();
    ready_force_low = 1'b1;
    ready_release_edge = -1;
    first = record_count + 1;
    fork
      play_case(100, case_events[2] + 40);
      begin
        wait_index(1);
        ready_release_edge = sample_edge[0] + (case_events[1] - 1000 - 8) + 1;
        note($sformatf("m_cap_tready held low until clk cycle %0d", ready_release_edge));
        wait_record_count(first);
        check_status("record held on the pins");
      end
    join
    wait_quiet();
    if (held_state != YES) begin
      fail("bench error: the long stall did not make the writer hold");
    end
    if (record_count != 5 + 2) begin
      fail($sformatf("%0d records in all, expected %0d", record_count, 5 + 2));
    end
    check_status("writer held");

    // Write ones in bits 2:0 of other registers, which must leave WRITER_HELD set
    ring_write(REG_SYNC_MASK, ring_shadow[REG_SYNC_MASK]);
    ring_write(REG_COEF_LO, ring_shadow[REG_COEF_LO]);
    wait_ring_cycles(CLEAR_RING_CYCLES);
    check_status("WRITER_HELD kept through writes of ones to other registers");
    clear_sticky(32'h1);
    check_status("WRITER_HELD cleared");
  endtask

  task automatic run_busy();
    longint sample_zero;
    load_case("close");

    // Triggers while busy, then a record at the legal maximum
    configure_case(100, 300, 1'b1);
    fork
      play_case(100);
      begin
        wait_record_count(1);
        while (record_open) begin
          @(main_tick);
        end
        check_status("close sync words dropped");
        clear_sticky(32'h2);
        check_status("TRIGGER_DROPPED cleared");
        set_lengths(1000, 2040);
      end
    join
    wait_quiet();
    check_status("legal maximum record");
    ring_write(REG_SYNC_MASK, case_mask);
    check_status("TRIGGER_DROPPED set again, then a write of ones elsewhere");

    // Take the last beat one and two edges after the event's sample, with both records on one bank
    set_lengths(60, 4);
    wait_settled();
    for (int late = 1; late <= 2; late++) begin
      restart_main();
      ready_force_low = 1'b1;
      ready_release_edge = -1;
      fork
        play_case(100, case_events[2] + 40);
        begin
          wait_index(1);
          sample_zero = sample_edge[0];
          ready_release_edge = sample_zero + case_events[1] + late - 64;
        end
      join
      wait_quiet();
      note($sformatf("last beat %0d edge(s) after the event's sample, TRIGGER_COUNT %0d", late, trigger_count));
      if (trigger_count != (late == 1 ? 3 : 2)) begin
        fail($sformatf("busy boundary at %0d: %0d triggers", late, trigger_count));
      end
      check_status("busy boundary");
    end

    // Lengths above the maximum are clamped
    set_lengths(2000, 2000);
    restart_main();
    play_case(100);
    wait_quiet();
    check_status("PRE_LENGTH 2000, POST_LENGTH 2000");
    set_lengths(4095, 4095);
    restart_main();
    play_case(100, case_events[4] + 40);
    wait_quiet();
    check_status("PRE_LENGTH 4095, POST_LENGTH 4095");
    ring_expect(REG_PRE_LENGTH, 4095);
    ring_expect(REG_POST_LENGTH, 4095);
  endtask

  task automatic run_main_reset();
    int old_count;
    logic [31:0] old_index;
    logic [31:0] value;
    real offset_ns;
    load_case("short");
    configure_case(500, 300, 1'b1);
    pt_valid_percent = 80;

    // Reset in the middle of a record
    fork
      play_case(100);
      begin
        wait_beats(300);
        note("main reset during a record");
        pulse_main_reset(5);
      end
    join
    feed_mode = FEED_OFF;
    wait_settled();
    check_all_registers("after the main reset");
    check_status("after the main reset");

    // Feed sample 0 at the first accepting edge, with a record from sample 0 and one sample too early
    load_case("short");
    for (int early = 0; early < 2; early++) begin
      set_lengths(case_events[0] - LATENCY + early, 10);
      wait_settled();
      reset_and_play(100, case_events[0] + 40);
      wait_quiet();
      check_status($sformatf("fed from the first edge, PRE_LENGTH %0d", case_events[0] - LATENCY + early));
      if (trigger_count != 1 - early) begin
        fail($sformatf("PRE_LENGTH %0d: %0d triggers, expected %0d", case_events[0] - LATENCY + early, trigger_count,
                       1 - early));
      end
    end

    // Repeat against a sync word at the first symbol, fed once the image is loaded
    load_case("early");
    for (int early = 0; early < 2; early++) begin
      set_lengths(case_events[0] - LATENCY + early, 10);
      restart_main();
      play_case(100, case_events[0] + 40);
      wait_quiet();
      check_status($sformatf("PRE_LENGTH %0d, event at sample %0d", case_events[0] - LATENCY + early, case_events[0]));
      if (trigger_count != 1 - early) begin
        fail($sformatf("PRE_LENGTH %0d: %0d triggers, expected %0d", case_events[0] - LATENCY + early, trigger_count,
                       1 - early));
      end
    end

    // Place the reset after a ring write, and in the middle of status transfers
    load_case("short");
    for (int step = 0; step < 10; step++) begin
      old_count = trigger_count;
      old_index = last_trig_index;
      offset_ns = 3.0 + 13.0 * step;
      ring_flush();
      ring_send(frame(0, {2'b01, 6'(REG_PRE_LENGTH)}, 40 + step));
      @(posedge ring_clk);
      #(offset_ns);
      rst_n = 1'b0;
      note($sformatf("main reset %0.1f ns after the write of PRE_LENGTH %0d", offset_ns, 40 + step));
      if (step % 3 == 0) begin
        ring_expect(REG_PRE_LENGTH, 40 + step);
      end
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      fork
        play_case(100, case_events[0] + 40);
        begin
          for (int poll = 0; poll < 4; poll++) begin
            ring_read(REG_TRIGGER_COUNT, value);
            if (value != old_count && value != 0) begin
              fail($sformatf("TRIGGER_COUNT %0d after the reset, expected %0d or 0", value, old_count));
            end
            ring_read(REG_TRIGGER_INDEX, value);
            if (value != old_index && value != 0) begin
              fail($sformatf("TRIGGER_INDEX %0d after the reset, expected %0d or 0", value, old_index));
            end
          end
          check_status("after the reset, before the trigger");
        end
      join
      wait_quiet();
      check_status("after the trigger");
      if (trigger_count != 1 || rec_pre != 40 + step) begin
        fail($sformatf("after the reset: %0d triggers, record pre %0d, expected 1 and %0d", trigger_count, rec_pre, 40 + step));
      end
    end
    check_all_registers("after the reset sweep");
  endtask

  task automatic run_ring_reset();
    real offset_ns;
    load_case("short");
    configure_case(500, 300, 1'b1);

    // Ring reset while a record fills
    fork
      play_case(100);
      begin
        wait_record_count(1);
        wait_cycles(50);
        note("ring reset while the record fills");
        ring_reset_across_frame(4);
      end
    join
    wait_quiet();
    check_all_registers("after the ring reset");
    check_status("after the ring reset");

    // Reset the ring while a record drains, which completes it and turns the trigger off
    load_case("close");
    configure_case(100, 300, 1'b1);
    restart_main();
    fork
      play_case(100);
      begin
        wait_beats(100);
        note("ring reset while the record drains");
        ring_reset_across_frame(3);
      end
    join
    wait_quiet();
    if (trigger_count != 1) begin
      fail($sformatf("%0d triggers, expected 1 with the reset values", trigger_count));
    end
    check_all_registers("after the second ring reset");
    check_status("after the second ring reset");

    // Ring reset between a write and its transfer
    load_case("short");
    for (int step = 0; step < 6; step++) begin
      configure_case(300, 100, 1'b0);
      restart_main();
      offset_ns = 2.0 + 17.0 * step;
      fork
        play_case(100);
        begin
          wait_index(300);
          ring_send(frame(0, {2'b01, 6'(REG_CONTROL)}, 32'h1));
          if (step < 5) begin
            @(posedge ring_clk);
            #(offset_ns);
            ring_rst_n = 1'b0;
            note($sformatf("ring reset %0.1f ns after the write of ENABLE", offset_ns));
            repeat (3) @(negedge ring_clk);
            ring_rst_n = 1'b1;
          end
          wait_ring_cycles(6);
          ring_flush();
        end
      join
      wait_quiet();
      if (trigger_count != (step < 5 ? 0 : 1)) begin
        fail($sformatf("%0d triggers, expected %0d", trigger_count, step < 5 ? 0 : 1));
      end
      check_all_registers("after the write");
    end
  endtask

  task automatic run_ring();
    words_t burst;
    words_t reply;
    words_t sent;
    logic [31:0] patterns [4];
    logic [31:0] value;
    feed_mode = FEED_OFF;

    // Reset values
    check_all_registers("reset values");
    check_status("reset values");

    // Every register with four patterns
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'h5AA5_C33C;
    patterns[3] = 32'hA55A_3CC3;
    for (int address = 0; address < 16; address++) begin
      for (int i = 0; i < 4; i++) begin
        ring_write(address, patterns[i] ^ address);
        if (is_status_register(address)) begin
          continue;
        end
        ring_expect(address, (patterns[i] ^ address) & write_mask(address));
      end
    end
    ring_write('h2A, 32'h1234_5678);
    ring_expect('h2A, 32'h0);
    for (int address = 0; address < 16; address++) begin
      if (is_config_register(address)) begin
        ring_write(address, reset_value(address));
      end
    end
    ring_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    wait_settled();
    check_status("after writes to every register");
    note("every register written and read");
    feed_mode = FEED_RANDOM;
    valid_percent = 70;

    // Back-to-back frames, each reply checked in order
    ring_flush();
    burst.delete();
    for (int i = 0; i < 12; i++) begin
      sent = frame(0, {1'b0, i % 3 != 2, 6'(REG_SYNC_WORD_LO + i % 4)}, random_word());
      foreach (sent[j]) begin
        burst.push_back(sent[j]);
      end
      ring_send(sent);
    end
    wait_ring_cycles(4);
    for (int i = 0; i < 12; i++) begin
      sent = {};
      for (int j = 0; j < 6; j++) begin
        sent.push_back(burst[6 * i + j]);
      end
      sent[1] = sent[1] | 8'h80;
      ring_take(reply);
      if (reply.size() != 6 || reply[0] != 0 || reply[1] != sent[1] || (sent[1][6] && reply != sent)) begin
        fail($sformatf("back-to-back frame %0d: reply%s, sent%s", i, show_words(reply), show_words(sent)));
      end
    end
    note("twelve frames back to back");

    // Frames for other nodes pass with the hop count decreased
    value = ring_shadow[REG_THRESHOLD];
    for (int hop = 1; hop < 256; hop = hop * 2 + 1) begin
      ring_flush();
      sent = frame(hop, {2'b01, 6'(REG_THRESHOLD)}, random_word());
      ring_send(sent);
      ring_take(reply);
      sent[0] = 8'(hop - 1);
      if (reply != sent) begin
        fail($sformatf("frame with hop count %0d: reply%s", hop, show_words(reply)));
      end
      ring_flush();
      sent = frame(hop, {2'b00, 6'(REG_THRESHOLD)}, random_word());
      ring_send(sent);
      ring_take(reply);
      sent[0] = 8'(hop - 1);
      if (reply != sent) begin
        fail($sformatf("read with hop count %0d: reply%s", hop, show_words(reply)));
      end
    end
    ring_expect(REG_THRESHOLD, value);
    note("frames with nonzero hop counts passed");

    // Pass done frames, decreasing a hop count that is not 0
    for (int hop = 0; hop < 6; hop += 5) begin
      for (int write = 0; write < 2; write++) begin
        ring_flush();
        sent = frame(hop, {1'b1, 1'(write), 6'(REG_THRESHOLD)}, random_word());
        ring_send(sent);
        ring_take(reply);
        if (hop != 0) begin
          sent[0] = 8'(hop - 1);
        end
        if (reply != sent) begin
          fail($sformatf("done frame: reply%s, sent%s", show_words(reply), show_words(sent)));
        end
      end
    end
    ring_expect(REG_THRESHOLD, value);
    note("done frames passed, the hop count decreased where not 0");

    // Short and long frames write nothing
    for (int length = 2; length <= 10; length++) begin
      if (length == 6) begin
        continue;
      end
      ring_flush();
      sent = frame(0, {2'b01, 6'(REG_THRESHOLD)}, random_word());
      while (sent.size() > length) begin
        void'(sent.pop_back());
      end
      while (sent.size() < length) begin
        sent.push_back(8'(random_word()));
      end
      ring_send(sent);
      ring_take(reply);
      sent[1] = sent[1] | 8'h80;
      if (reply != sent) begin
        fail($sformatf("frame of %0d words: reply%s", length, show_words(reply)));
      end
      ring_expect(REG_THRESHOLD, value);
    end
    ring_flush();
    sent = frame(0, {2'b00, 6'(REG_COEF_LO)}, random_word());
    sent.push_back(8'h77);
    ring_send(sent);
    ring_take(reply);
    if (reply.size() != 7 || reply[6] != 8'h77 || {reply[2], reply[3], reply[4], reply[5]} != ring_shadow[REG_COEF_LO]) begin
      fail($sformatf("read of seven words: reply%s", show_words(reply)));
    end
    note("short and long frames wrote nothing");

    // Ring reset in the middle of a write frame
    ring_flush();
    fork
      ring_send(frame(0, {2'b01, 6'(REG_SYNC_WORD_HI)}, 32'hCAFE_F00D));
      begin
        wait_ring_cycles(3);
        pulse_ring_reset(3);
      end
    join
    wait_ring_cycles(4);
    ring_flush();
    check_all_registers("after a reset inside a frame");

    // Ring reset released in the middle of a frame, then frames right after an idle cycle
    ring_reset_across_frame(2);
    ring_write(REG_SYNC_WORD_HI, 32'h1357_9BDF);
    ring_expect(REG_SYNC_WORD_HI, 32'h1357_9BDF);
    ring_reset_across_frame(5);
    check_all_registers("after a release inside a frame");

    // The ring keeps working while the main domain is in reset
    @(negedge clk);
    rst_n = 1'b0;
    ring_write(REG_SYNC_MASK, 32'h0F0F_0F0F);
    ring_expect(REG_SYNC_MASK, 32'h0F0F_0F0F);
    @(negedge clk);
    rst_n = 1'b1;
    wait_settled();
    check_status("after the main reset");
    ring_write(REG_SYNC_MASK, 32'hFFFF_FFFF);
    check_all_registers("end of the ring run");
  endtask

  task automatic run_config();
    logic [63:0] turned;
    int first;
    int remaining;
    realtime previous_write;
    realtime resume_at;
    realtime margin;
    load_case("stream");
    configure_case(50, 50, 1'b1);
    turned = rotate_word(case_sync);
    fork
      play_case(100);
      begin
        wait_index(4000);
        note("THRESHOLD to its maximum");
        ring_write(REG_THRESHOLD, 32'hFFFF_FFFF);
        pt_valid_percent = 100;
        wait_index(7800);
        note("THRESHOLD back, SYNC_MASK to 0");
        ring_write(REG_THRESHOLD, case_threshold);
        ring_write(REG_SYNC_MASK, 32'h0);
        pt_valid_percent = 0;
        wait_index(11500);
        note("SYNC_MASK back, sync word turned by 90 degrees");
        ring_write(REG_SYNC_MASK, case_mask);
        ring_write(REG_SYNC_WORD_LO, turned[31:0]);
        ring_write(REG_SYNC_WORD_HI, turned[63:32]);
        pt_valid_percent = 30;
        wait_index(15000);
        note("new record lengths");
        set_lengths(200, 100);
      end
    join
    wait_quiet();
    if (record_count != 3) begin
      fail($sformatf("%0d records, expected 3", record_count));
    end
    check_status("configuration changes");

    // ENABLE off, then on
    load_case("short");
    configure_case(100, 100, 1'b0);
    restart_main();
    play_case(100);
    wait_quiet();
    check_status("ENABLE 0");
    if (trigger_count != 0) begin
      fail("trigger with ENABLE 0");
    end

    // ENABLE taking place a little over the transfer bound before the event, at three clock phases
    for (int trial = 0; trial < 3; trial++) begin
      restart_main();
      fork
        play_case(100);
        begin
          wait_index(case_events[0] - 24);
          valid_percent = 0;
          wait_cycles(3);
          remaining = case_events[0] - next_index;
          previous_write = write_time;
          fork
            ring_write(REG_CONTROL, 32'h1);
            begin
              while (write_time == previous_write) begin
                @(main_tick);
              end
              resume_at = write_time + (TRANSFER_IDLE_RING_CYCLES + 1) * RING_PERIOD_NS - period_ns - remaining * period_ns;
              while ($realtime < resume_at) begin
                @(main_tick);
              end
              valid_percent = 100;
            end
          join
          wait_index(case_events[0] + 1);
          margin = sample_time - write_time;
          note($sformatf("ENABLE took place %0.1f ns before the event's sample", margin));
          if (margin < (TRANSFER_IDLE_RING_CYCLES + 1) * RING_PERIOD_NS) begin
            fail("bench error: ENABLE written too late for the transfer bound");
          end
        end
      join
      wait_quiet();
      check_status("ENABLE just before the event");
      if (trigger_count != 1) begin
        fail($sformatf("ENABLE taking place %0.1f ns before the event took no effect", margin));
      end
      ring_write(REG_CONTROL, 32'h0);
    end

    // Main reset in mid-stream with the raw bus busy
    ring_write(REG_CONTROL, 32'h1);
    pt_valid_percent = 50;
    restart_main();
    fork
      play_case(100);
      begin
        wait_index(700);
        note("main reset with the raw bus busy");
        pt_valid_percent = 100;
        pulse_main_reset(3);
        pt_valid_percent = 40;
      end
    join
    wait_quiet();
    check_status("ENABLE 1");
    if (trigger_count != 1) begin
      fail("no trigger with ENABLE 1");
    end

    // One trigger for each sync word with gapped input and one-beat records
    load_case("close");
    configure_case(0, 0, 1'b1);
    restart_main();
    first = record_count;
    play_case(50);
    wait_quiet();
    if (record_count - first != case_events.size()) begin
      fail($sformatf("%0d records, expected %0d", record_count - first, case_events.size()));
    end
    check_status("gapped, one-beat records");

    first = record_count;
    load_case("stream");

    // PRE_LENGTH then POST_LENGTH in the order that defeats a clamp at the write
    configure_case(1000, 1900, 1'b1);
    restart_main();
    set_lengths(2500, 400);
    ring_expect(REG_PRE_LENGTH, 2500);
    ring_expect(REG_POST_LENGTH, 400);
    wait_settled();

    // Lengths changed and ring reset while records fill
    fork
      play_case(100);
      begin
        wait_record_count(first + 2);
        wait_cycles(20);
        note("POST_LENGTH to 100 while the record fills");
        ring_write(REG_POST_LENGTH, 100);
        wait_record_count(first + 3);
        wait_cycles(5);
        note("ring reset while the record fills");
        ring_reset_across_frame(2);
      end
    join
    wait_quiet();
    if (record_count - first != 3) begin
      fail($sformatf("%0d records, expected 3", record_count - first));
    end
    check_status("lengths kept per record");
    check_all_registers("after the ring reset");
    run_length_boundary();
  endtask

  // Move a PRE_LENGTH write later, one clk cycle at a time, until the event's own sample takes it.
  // The old value cannot qualify the event and the new one can, so the first trigger comes from the
  // cycle in which the new image arrives, and its record must have the new lengths throughout.
  task automatic run_length_boundary();
    int event_index;
    int old_pre;
    int new_pre;
    int first_delay;
    realtime previous_write;
    load_case("early");
    event_index = case_events[0];
    old_pre = event_index - LATENCY + 1;
    new_pre = event_index - LATENCY - 20;
    configure_case(old_pre, BOUNDARY_POST, 1'b1);
    first_delay = -1;
    for (int delay = 0; delay <= BOUNDARY_DELAY_MAX && first_delay < 0; delay++) begin
      ring_write(REG_PRE_LENGTH, old_pre);
      restart_main();

      // Stop one short, because the sample planned at the stop is still accepted
      play_case(100, event_index - 1);
      previous_write = write_time;
      fork
        ring_write(REG_PRE_LENGTH, new_pre);
        begin
          while (write_time == previous_write) begin
            @(main_tick);
          end
          wait_cycles(delay);
          play_case(100, event_index + BOUNDARY_POST + 40, 1'b1);
        end
      join
      wait_quiet();
      if (trigger_count != 0) begin
        first_delay = delay;
        note($sformatf("PRE_LENGTH %0d first qualifies the event when it is written %0.1f ns before its sample",
                       new_pre, sample_time - write_time));
        check_status("PRE_LENGTH arriving with the event");
      end
    end
    if (first_delay == 0) begin
      fail("bench error: the first delay already triggered, so the boundary was not crossed");
    end else if (first_delay < 0) begin
      fail($sformatf("PRE_LENGTH %0d never qualified the event", new_pre));
    end
  endtask


  // Threshold at each event's squared magnitude and one above it
  task automatic run_levels_of(input string name);
    logic [31:0] levels [$];
    logic [31:0] level;
    int expected;
    bit seen;
    load_case(name);
    if (case_magnitudes.size() != case_events.size()) begin
      fail($sformatf("case %s lists no squared magnitudes for its events", name));
      return;
    end
    foreach (case_magnitudes[i]) begin
      seen = 1'b0;
      foreach (levels[j]) begin
        if (levels[j] == case_magnitudes[i]) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        levels.push_back(case_magnitudes[i]);
      end
    end
    configure_case(0, 0, 1'b1);
    foreach (levels[i]) begin
      for (int above = 0; above < 2; above++) begin
        level = levels[i] + above;
        expected = 0;
        foreach (case_events[j]) begin
          case_event[case_events[j]] = case_magnitudes[j] >= level;
          expected += case_magnitudes[j] >= level;
        end
        case_threshold = level;
        ring_write(REG_THRESHOLD, level);
        restart_main();
        note($sformatf("THRESHOLD %0d: %0d of %0d events reach it", level, expected, case_events.size()));
        play_case(100, case_events[case_events.size() - 1] + 40);
        wait_quiet();
        if (trigger_count != expected) begin
          fail($sformatf("THRESHOLD %0d: %0d triggers, expected %0d", level, trigger_count, expected));
        end
      end
    end
    check_status($sformatf("levels of case %s", name));
  endtask

  // One case at full rate with one-beat records, so that nearly every event is judged
  task automatic run_case();
    string name;
    if (!$value$plusargs("case=%s", name)) begin
      fail("test=case needs +case=NAME");
      return;
    end
    load_case(name);
    configure_case(0, 0, 1'b1);
    play_case(100);
    wait_quiet();
    note($sformatf("case %s: %0d of %0d events triggered", name, trigger_count, case_events.size()));
    check_status($sformatf("case %s", name));
  endtask

  task automatic run_levels();
    run_levels_of("close");
    run_levels_of("stream");
    run_levels_of("loud");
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
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int address = 0; address < REGISTERS; address++) begin
      ring_shadow[address] = reset_value(address);
      active_config[address] = reset_value(address);
      config_dirty[address] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      edge_index[i] = -1;
    end
    start_bench();
    case (test_name)
      "workload": run_workload();
      "gapped": run_gapped();
      "stalls": run_stalls();
      "busy": run_busy();
      "main_reset": run_main_reset();
      "ring_reset": run_ring_reset();
      "ring": run_ring();
      "config": run_config();
      "levels": run_levels();
      "case": run_case();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_quiet();
    wait_ring_cycles(4);
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end else begin
      note($sformatf("%0d records, %0d ring writes executed", record_count, executed_writes));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
