// Overrun test of the six-bank derivative

`timescale 1ns/1ps

module b6_overrun_tb;

  // Figures of the interface and trigger path specifications
  localparam int LATENCY = 16;
  localparam int STATUS_RING_CYCLES = 11;
  localparam int TRANSFER_RING_CYCLES = 10;
  localparam int CLEAR_RING_CYCLES = 21;
  localparam int LOAD_RING_CYCLES = 8;
  localparam real RING_PERIOD_NS = 50.0;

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

  localparam logic [31:0] WRITER_HELD = 32'h0000_0001;
  localparam logic [31:0] TRIGGER_DROPPED = 32'h0000_0002;
  localparam logic [31:0] OVERRUN = 32'h0000_0004;
  localparam logic [31:0] BUSY = 32'h0000_0100;
  localparam logic [31:0] LOADED = 32'h0000_0200;

  // Case close: its events come with samples 1484, 1644, 1884, 4484 and 4604
  localparam int CASE_SAMPLES = 8000;
  localparam int PRE = 1500;
  localparam int FIRST_POST = 300;
  localparam int FIRST_TRIGGER = 1644 - LATENCY;
  localparam int SECOND_TRIGGER = 4484 - LATENCY;
  localparam int LATE_EVENT = 4604;
  localparam int PAUSE_SAMPLE = 4000;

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
  logic pt_out_valid;
  logic [127:0] pt_out_data;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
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
    .pt_in_valid(1'b0),
    .pt_in_data(128'h0),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  real period_ns = 7.142;
  int errors = 0;
  bit keep_going = 1'b0;

  function automatic void note(input string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void fail(input string reason);
    $display("B6 OVERRUN FAIL: %s (%0.3f ns)", reason, $realtime);
    errors++;
    if (!keep_going) begin
      $fatal(1, "overrun check failed");
    end
  endfunction

  // Clocks, the ring at a phase that is not a multiple of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #13.377;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Pseudo-random choices
  logic [31:0] random_state = 32'h2545_F491;

  function automatic bit chance(input int percent);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return (random_state % 100) < percent;
  endfunction

  // Case files
  logic [31:0] case_config[0:63];
  logic [31:0] case_samples[0:CASE_SAMPLES-1];

  task automatic load_case(input string case_dir);
    $readmemh({case_dir, "/close.config.hex"}, case_config);
    $readmemh({case_dir, "/close.samples.hex"}, case_samples);
    if (case_config[0] != CASE_SAMPLES || case_config[10] != LATENCY || case_config[11] != 5) begin
      fail("case close is not the one this test was written for");
    end
    if (case_config[12 + 1] != FIRST_TRIGGER + LATENCY || case_config[12 + 3] != SECOND_TRIGGER + LATENCY ||
        case_config[12 + 4] != LATE_EVENT) begin
      fail("the events of case close have moved");
    end
  endtask

  // Ring master: one frame of six words, then an idle cycle
  logic [7:0] ring_reply[$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      ring_reply.push_back(ring_out_data);
    end
  end

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic ring_frame(input logic write, input int address, input logic [31:0] value, output logic [31:0] reply);
    logic [7:0] words[6];
    words[0] = 8'h00;
    words[1] = {1'b0, write, 6'(address)};
    words[2] = value[31:24];
    words[3] = value[23:16];
    words[4] = value[15:8];
    words[5] = value[7:0];
    ring_reply.delete();
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    for (int wait_cycles = 0; wait_cycles < 8 && ring_reply.size() < 6; wait_cycles++) begin
      @(negedge ring_clk);
    end
    if (ring_reply.size() != 6 || ring_reply[0] != 8'h00 || ring_reply[1] != {1'b1, words[1][6:0]}) begin
      fail($sformatf("no done frame came back for register %02h", address));
      reply = '0;
    end else begin
      reply = {ring_reply[2], ring_reply[3], ring_reply[4], ring_reply[5]};
    end
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    logic [31:0] reply;
    ring_frame(1'b1, address, value, reply);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    ring_frame(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input string what, input int address, input logic [31:0] mask,
                                 input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h in mask %08h", what, address, value, expected, mask));
    end else begin
      note($sformatf("%s: register %02h reads %08h", what, address, value));
    end
  endtask

  localparam logic [31:0] STATUS_MASK = WRITER_HELD | TRIGGER_DROPPED | OVERRUN | BUSY | LOADED;

  // Expected records, one for each trig_pulse, and the beats on m_cap
  typedef struct {
    int trigger;
    int pre;
    int post;
  } record_t;

  record_t expected_records[$];
  record_t record;
  bit record_open = 1'b0;
  int record_beat = 0;
  int records_done = 0;
  int pulses = 0;
  int ready_percent = 100;
  bit ready_next = 1'b0;

  always @(posedge clk) begin
    if (trig_pulse) begin
      pulses++;
      if (expected_records.size() == 0) begin
        fail($sformatf("unexpected trig_pulse for trigger %0d", trig_index));
      end else if (trig_index != 32'(expected_records[0].trigger)) begin
        fail($sformatf("trig_pulse for trigger %0d, expected %0d", trig_index, expected_records[0].trigger));
      end
    end
    if (m_cap_tvalid && m_cap_tready) begin
      int sample;
      if (!record_open) begin
        if (expected_records.size() == 0) begin
          fail("beat on m_cap with no record expected");
        end else begin
          record = expected_records.pop_front();
        end
        record_open = 1'b1;
        record_beat = 0;
      end
      sample = record.trigger - record.pre + record_beat;
      if (m_cap_tdata != case_samples[sample] || m_cap_tuser != (record_beat == record.pre) ||
          m_cap_tlast != (record_beat == record.pre + record.post)) begin
        fail($sformatf("beat %0d of the record of trigger %0d: %08h user %0b last %0b, expected sample %0d (%08h)",
                       record_beat, record.trigger, m_cap_tdata, m_cap_tuser, m_cap_tlast, sample, case_samples[sample]));
      end
      record_beat++;
      if (m_cap_tlast) begin
        record_open = 1'b0;
        records_done++;
      end
    end
  end

  // Sink ready, changed at the falling edge like every input
  always @(negedge clk) begin
    m_cap_tready <= chance(ready_percent);
  end

  // Feed samples first to last, each valid in a share of the cycles
  task automatic play(input int first, input int last, input int valid_percent);
    int index;
    index = first;
    while (index <= last) begin
      @(negedge clk);
      if (chance(valid_percent)) begin
        s_iq_tvalid = 1'b1;
        s_iq_tdata = case_samples[index];
        index++;
      end else begin
        s_iq_tvalid = 1'b0;
      end
    end
    @(negedge clk);
    s_iq_tvalid = 1'b0;
  endtask

  task automatic wait_records(input int count);
    for (int cycles = 0; records_done < count; cycles++) begin
      if (cycles > 20000) begin
        fail($sformatf("%0d of %0d records delivered", records_done, count));
        return;
      end
      @(negedge clk);
    end
  endtask

  // Configure the case, with the trigger enabled, and restart the main domain
  task automatic configure(input int post);
    ring_write(REG_SHIFT, case_config[2]);
    ring_write(REG_COEF_LO, case_config[3]);
    ring_write(REG_COEF_HI, case_config[4]);
    ring_write(REG_SYNC_WORD_LO, case_config[5]);
    ring_write(REG_SYNC_WORD_HI, case_config[6]);
    ring_write(REG_SYNC_MASK, case_config[7]);
    ring_write(REG_THRESHOLD, case_config[8]);
    ring_write(REG_LOOP_GAINS, case_config[9]);
    ring_write(REG_PRE_LENGTH, PRE);
    ring_write(REG_POST_LENGTH, post);
    ring_write(REG_CONTROL, 32'h1);
    ring_cycles(TRANSFER_RING_CYCLES + 2);

    // Reset the main domain, so that the path starts from sample 0 on this image
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_cycles(LOAD_RING_CYCLES + 2);
    records_done = 0;
    pulses = 0;
  endtask

  // The second record starts at sample 2968 and ends at 4468 + second_post,
  // so it runs through position 3071 and on from position 0. The event of
  // sample 4604 overruns it only when 4604 < 4468 + second_post.
  task automatic trial(input int second_post, input int valid_percent, input int ready);
    longint wrapped_before;
    logic [31:0] expected;
    note($sformatf("trial: second post %0d, input valid %0d%%, m_cap_tready %0d%%", second_post, valid_percent, ready));
    ready_percent = ready;
    configure(FIRST_POST);

    // First record: the event of sample 1884 comes before its last sample 1928
    expected_records.push_back('{FIRST_TRIGGER, PRE, FIRST_POST});
    play(0, PAUSE_SAMPLE - 1, valid_percent);
    wait_records(1);
    ring_cycles(STATUS_RING_CYCLES + 1);
    expect_register("first record, event of sample 1884 before its last sample", REG_STATUS, STATUS_MASK,
                    TRIGGER_DROPPED | OVERRUN | LOADED);

    // A write of 1 to bit 2 clears OVERRUN alone, then bit 1
    ring_write(REG_STATUS, OVERRUN);
    ring_cycles(CLEAR_RING_CYCLES + 1);
    expect_register("write of 1 to bit 2", REG_STATUS, STATUS_MASK, TRIGGER_DROPPED | LOADED);
    ring_write(REG_STATUS, TRIGGER_DROPPED);
    ring_cycles(CLEAR_RING_CYCLES + 1);
    expect_register("write of 1 to bit 1", REG_STATUS, STATUS_MASK, LOADED);

    // Second record, across the end of the buffer
    ring_write(REG_POST_LENGTH, second_post);
    ring_cycles(TRANSFER_RING_CYCLES + 2);
    wrapped_before = b6_checks_pkg::wrapped_records;
    expected_records.push_back('{SECOND_TRIGGER, PRE, second_post});
    play(PAUSE_SAMPLE, CASE_SAMPLES - 1, valid_percent);
    wait_records(2);
    ring_cycles(STATUS_RING_CYCLES + 1);
    expected = TRIGGER_DROPPED | LOADED;
    if (LATE_EVENT < SECOND_TRIGGER + second_post) begin
      expected |= OVERRUN;
    end
    expect_register($sformatf("second record, event of sample %0d against its last sample %0d", LATE_EVENT,
                              SECOND_TRIGGER + second_post), REG_STATUS, STATUS_MASK, expected);
    expect_register("trigger count", REG_TRIGGER_COUNT, 32'hFFFF_FFFF, 2);
    expect_register("trigger index", REG_TRIGGER_INDEX, 32'hFFFF_FFFF, SECOND_TRIGGER);
    if (b6_checks_pkg::wrapped_records == wrapped_before) begin
      fail("the second record did not run across the end of the buffer");
    end
    if (pulses != 2 || expected_records.size() != 0) begin
      fail($sformatf("%0d trig_pulse, expected 2", pulses));
    end

    // The flag stays until its own clear
    if (expected & OVERRUN) begin
      ring_write(REG_STATUS, TRIGGER_DROPPED);
      ring_cycles(CLEAR_RING_CYCLES + 1);
      expect_register("write of 1 to bit 1 with OVERRUN set", REG_STATUS, STATUS_MASK, OVERRUN | LOADED);
      ring_write(REG_STATUS, OVERRUN);
      ring_cycles(CLEAR_RING_CYCLES + 1);
      expect_register("write of 1 to bit 2 with OVERRUN set", REG_STATUS, STATUS_MASK, LOADED);
    end
  endtask

  // Watchdog
  initial begin
    #(5.0e6);
    fail("watchdog: run still going after 5 ms");
    $fatal(1, "watchdog");
  end

  initial begin
    string case_dir;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    load_case(case_dir);

    // Release the ring, then an idle cycle before the first frame
    ring_cycles(4);
    ring_rst_n = 1'b1;
    ring_cycles(4);

    trial(LATE_EVENT - SECOND_TRIGGER + 1, 100, 100);
    trial(LATE_EVENT - SECOND_TRIGGER, 100, 100);
    trial(LATE_EVENT - SECOND_TRIGGER + 1, 60, 80);
    trial(LATE_EVENT - SECOND_TRIGGER, 60, 80);

    if (errors != 0) begin
      $display("B6 OVERRUN FAIL: %0d checks failed", errors);
    end else begin
      $display("B6 OVERRUN PASS");
    end
    $finish;
  end

endmodule
