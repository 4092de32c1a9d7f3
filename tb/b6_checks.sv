// Six-bank read checks

`timescale 1ns/1ps

package b6_checks_pkg;

  // A read of one bank's port B, as its checker saw it
  typedef struct {
    longint serial;
    int bank;
    int word;
    realtime time_ns;
  } read_t;

  // Banks by the order in which their checkers started
  string bank_path[$];
  longint bank_reads[$];
  int bank_words = 0;

  // Reads not yet placed in a clk cycle, and the data that each read left on
  // B_DOUT just before the edge two cycles after it
  read_t reported[$];
  longint next_serial = 0;
  logic [31:0] taken_data[longint];

  // Figures that a directed test can ask for
  longint wrapped_records = 0;
  longint checked_records = 0;

  int errors = 0;
  bit keep_going = 1'b0;
  bit finishing = 1'b0;

  function automatic void fail(input string reason);
    $display("B6 CHECK FAIL: %s (%0.3f ns)", reason, $realtime);
    errors++;
    if (!keep_going && !finishing) begin
      $fatal(1, "six-bank check failed");
    end
  endfunction

  function automatic int add_bank(input string path, input int words);
    if (bank_words != 0 && words != bank_words) begin
      fail($sformatf("%s has %0d words, other banks %0d", path, words, bank_words));
    end
    bank_words = words;
    bank_path.push_back(path);
    bank_reads.push_back(0);
    return bank_path.size() - 1;
  endfunction

  function automatic longint report_read(input int bank, input int word, input realtime time_ns);
    read_t entry;
    entry.serial = next_serial;
    entry.bank = bank;
    entry.word = word;
    entry.time_ns = time_ns;
    next_serial++;
    bank_reads[bank]++;
    reported.push_back(entry);
    return entry.serial;
  endfunction

endpackage

// One bank: report its reads, and hide the read data until after the next
// edge, so that a read register that captures one cycle early takes the
// inverted word
module b6_bank_check #(
  parameter int ADDRESS_BITS = 9
) (
  input logic                    B_CLK,
  input logic                    B_MEN,
  input logic                    B_WEN,
  input logic                    B_REN,
  input logic [ADDRESS_BITS-1:0] B_ADDR,
  input logic [31:0]             B_DOUT
);

  import b6_checks_pkg::*;

  localparam realtime SKEW_NS = 0.001;

  int bank;
  real period_ns = 7.142;
  string path;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    keep_going = $test$plusargs("keep_going");
    // Name the bank by its macro, the scope this checker is bound into
    path = $sformatf("%m");
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path[i] == ".") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    bank = add_bank(path, 1 << ADDRESS_BITS);
  end

  // Show the inverted word from just after the read edge to just after the
  // next edge, then the macro's own output
  task automatic show_late(input longint serial);
    logic [31:0] hidden;
    #(SKEW_NS);
    hidden = ~B_DOUT;
    force RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT = hidden;
    #(period_ns);
    release RM_IHPSG13_2P_512x32_c2_bm_bist.B_DOUT;
    #(period_ns - 2.0 * SKEW_NS);
    taken_data[serial] = B_DOUT;
  endtask

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      fail($sformatf("port B of %s written", path));
    end
    if (B_MEN && B_REN) begin
      automatic longint serial;
      serial = report_read(bank, int'(B_ADDR), $realtime);
      fork
        show_late(serial);
      join_none
    end
  end

endmodule

// Ports of the block: sample indices, triggers, beats, and the reads that
// the banks reported in each clk cycle
module b6_port_check #(
  parameter int BANKS = 6,
  parameter int LATENCY = 16
) (
  input logic        clk,
  input logic        rst_n,
  input logic        s_iq_tvalid,
  input logic        m_cap_tvalid,
  input logic [31:0] m_cap_tdata,
  input logic        m_cap_tuser,
  input logic        m_cap_tlast,
  input logic        m_cap_tready,
  input logic        trig_pulse,
  input logic [31:0] trig_index
);

  import b6_checks_pkg::*;

  // A read placed in its cycle, with the read issued just before it
  typedef struct {
    longint serial;
    int bank;
    int word;
    longint cycle;
    int previous_bank;
    longint previous_cycle;
  } issued_t;

  // A finished record's start, judged at the end of the run
  typedef struct {
    longint first_cycle;
    longint reference_cycle;
    bit short_post;
    bit same_bank;
    longint gap;
  } start_t;

  // Clock and sample index
  longint cycle = 0;
  realtime edge_time = 0;
  int release_edges = 0;
  longint sample_count = 0;
  longint accept_cycle[longint];

  // Reads in issue order, until their beats are taken
  issued_t in_flight[$];
  longint last_read_cycle[int];
  int last_bank = -1;
  longint last_cycle = -1;

  // Accepted triggers waiting for their records
  longint pending_trigger[$];

  // Record on the pins
  bit record_open = 1'b0;
  longint record_beats = 0;
  longint record_user_beat = -1;
  longint record_trigger = 0;
  bit record_wraps = 1'b0;
  issued_t record_first;
  issued_t record_previous;
  start_t starts[$];

  // Bank order learned from the records: the bank after each bank, and the
  // bank where the word address steps
  int successor[int];
  int first_bank = -1;

  // Totals
  longint beats = 0;
  longint records = 0;
  longint same_bank_starts = 0;
  longint closest_start = -1;

  initial begin
    keep_going = $test$plusargs("keep_going");
  end

  function automatic void clear_main();
    in_flight.delete();
    pending_trigger.delete();
    accept_cycle.delete();
    sample_count = 0;
    record_open = 1'b0;
  endfunction

  // Banks in turn within a record: the same successor every time, and the
  // word address steps only into one bank, so position p is bank p mod 6 at
  // word p div 6 for one naming of the banks
  function automatic void check_sequence(input issued_t previous, input issued_t read);
    int step;
    if (read.bank == previous.bank) begin
      fail($sformatf("%s read twice in a row within a record", bank_path[read.bank]));
    end
    if (successor.exists(previous.bank) && successor[previous.bank] != read.bank) begin
      fail($sformatf("banks not read in turn: %s followed %s, earlier %s did", bank_path[read.bank],
                     bank_path[previous.bank], bank_path[successor[previous.bank]]));
    end
    successor[previous.bank] = read.bank;
    step = (read.word - previous.word + bank_words) % bank_words;
    if (step == 1) begin
      if (first_bank >= 0 && first_bank != read.bank) begin
        fail($sformatf("word address steps into %s, earlier into %s", bank_path[read.bank], bank_path[first_bank]));
      end
      first_bank = read.bank;
      if (read.word == 0) begin
        record_wraps = 1'b1;
      end
    end else if (step != 0) begin
      fail($sformatf("word address jumps from %0d to %0d within a record", previous.word, read.word));
    end else if (read.bank == first_bank) begin
      fail($sformatf("word address %0d repeats into %s, where it steps", read.word, bank_path[read.bank]));
    end
  endfunction

  // One beat taken on m_cap: the next read's data, two cycles after the read
  function automatic void take_beat();
    issued_t read;
    if (in_flight.size() == 0) begin
      fail("beat taken on m_cap with no bank read behind it");
      return;
    end
    read = in_flight.pop_front();
    if (!taken_data.exists(read.serial)) begin
      fail($sformatf("beat taken before the data of its read in cycle %0d could be taken two cycles later", read.cycle));
    end else begin
      if (m_cap_tdata != taken_data[read.serial]) begin
        fail($sformatf("beat %08h is not %08h, which %s held two cycles after its read of word %0d in cycle %0d",
                       m_cap_tdata, taken_data[read.serial], bank_path[read.bank], read.word, read.cycle));
      end
      taken_data.delete(read.serial);
    end

    if (record_beats == 0) begin
      if (pending_trigger.size() == 0) begin
        fail("record with no trig_pulse before it");
        record_trigger = 0;
      end else begin
        record_trigger = pending_trigger.pop_front();
      end
      record_first = read;
      record_user_beat = -1;
      record_wraps = 1'b0;
    end else begin
      check_sequence(record_previous, read);
    end
    record_previous = read;
    if (m_cap_tuser) begin
      if (record_user_beat >= 0) begin
        fail("second m_cap_tuser in one record");
      end
      record_user_beat = record_beats;
    end
    record_beats++;
    beats++;
    if (m_cap_tlast) begin
      finish_record();
    end
  endfunction

  // Keep the record's start for the wait rule
  function automatic void finish_record();
    start_t start;
    longint post;
    longint reference;
    record_open = 1'b0;
    records++;
    checked_records++;
    if (record_wraps) begin
      wrapped_records++;
    end
    if (record_user_beat < 0) begin
      fail("record without m_cap_tuser");
      return;
    end
    post = record_beats - 1 - record_user_beat;
    reference = record_trigger + ((post > LATENCY) ? post : LATENCY);
    if (!accept_cycle.exists(reference)) begin
      fail($sformatf("sample %0d, which ends the record of trigger %0d, was never accepted", reference, record_trigger));
      return;
    end
    start.first_cycle = record_first.cycle;
    start.reference_cycle = accept_cycle[reference];
    start.short_post = post <= LATENCY;
    start.same_bank = record_first.previous_bank == record_first.bank;
    start.gap = record_first.cycle - record_first.previous_cycle;
    if (start.same_bank) begin
      same_bank_starts++;
    end
    if (record_first.previous_cycle >= 0 && (closest_start < 0 || start.gap < closest_start)) begin
      closest_start = start.gap;
    end
    starts.push_back(start);
  endfunction

  // Port side at each edge
  always @(posedge clk) begin
    cycle++;
    edge_time = $realtime;
    if (!rst_n) begin
      release_edges = 0;
      clear_main();
    end else begin
      if (release_edges < 3) begin
        release_edges++;
      end

      // Samples count from rising edge 3 after the release
      if (release_edges >= 3 && s_iq_tvalid) begin
        accept_cycle[sample_count] = cycle;
        sample_count++;
      end

      // The pulse stands from edge t + 2 for the sample of edge t
      if (trig_pulse) begin
        longint event_sample;
        event_sample = longint'(trig_index) + LATENCY;
        if (!accept_cycle.exists(event_sample) || accept_cycle[event_sample] != cycle - 3) begin
          fail($sformatf("trig_pulse for trigger %0d does not follow its sample's edge by two", trig_index));
        end
        pending_trigger.push_back(longint'(trig_index));
      end

      // One beat in every cycle with m_cap_tready high, from the first beat to the last
      if (m_cap_tvalid && !record_open) begin
        record_open = 1'b1;
        record_beats = 0;
      end
      if (record_open && m_cap_tready && !m_cap_tvalid) begin
        fail($sformatf("no beat at an edge with m_cap_tready high, after beat %0d of the record", record_beats));
      end
      if (m_cap_tvalid && m_cap_tready) begin
        take_beat();
      end
    end
  end

  // Reads of the last edge, once every bank has reported
  always @(negedge clk) begin
    int reads_now;
    reads_now = 0;
    foreach (reported[i]) begin
      issued_t read;
      if (reported[i].time_ns != edge_time) begin
        fail($sformatf("%s read at a B_CLK edge apart from the clk edges", bank_path[reported[i].bank]));
      end
      if (last_read_cycle.exists(reported[i].bank) && last_read_cycle[reported[i].bank] == cycle - 1) begin
        fail($sformatf("%s read in two consecutive clk cycles, %0d and %0d", bank_path[reported[i].bank], cycle - 1,
                       cycle));
      end
      reads_now++;
      if (reads_now == 2) begin
        fail($sformatf("two banks read in clk cycle %0d", cycle));
      end
      read.serial = reported[i].serial;
      read.bank = reported[i].bank;
      read.word = reported[i].word;
      read.cycle = cycle;
      read.previous_bank = last_bank;
      read.previous_cycle = last_cycle;
      in_flight.push_back(read);
      last_read_cycle[read.bank] = cycle;
      last_bank = read.bank;
      last_cycle = cycle;
    end
    reported.delete();
  end

  // Judge each record's start against the earliest start of its kind. A
  // record may start one cycle late only on the bank read last, which is a
  // first position equal mod 6 to the last position read.
  final begin
    longint earliest[2];
    longint waits;
    string text;
    string reads_text;
    finishing = 1'b1;
    earliest[0] = -1;
    earliest[1] = -1;
    foreach (starts[i]) begin
      longint delay;
      delay = starts[i].first_cycle - starts[i].reference_cycle;
      if (earliest[starts[i].short_post] < 0 || delay < earliest[starts[i].short_post]) begin
        earliest[starts[i].short_post] = delay;
      end
    end
    waits = 0;
    foreach (starts[i]) begin
      longint late;
      late = starts[i].first_cycle - starts[i].reference_cycle - earliest[starts[i].short_post];
      if (late == 1) begin
        waits++;
        if (!starts[i].same_bank) begin
          fail($sformatf("record read from cycle %0d starts one cycle late on a bank other than the one read last",
                         starts[i].first_cycle));
        end
      end else if (late > 1) begin
        fail($sformatf("record read from cycle %0d starts %0d cycles later than the earliest start", starts[i].first_cycle,
                       late));
      end
    end

    if (bank_path.size() != BANKS) begin
      fail($sformatf("%0d banks found, %0d expected", bank_path.size(), BANKS));
    end
    if (in_flight.size() != 0) begin
      fail($sformatf("%0d bank reads never reached m_cap", in_flight.size()));
    end
    // Name the banks by position mod 6 once the records have shown their order
    reads_text = "";
    if (successor.size() == BANKS && first_bank >= 0) begin
      int bank;
      bank = first_bank;
      for (int position = 0; position < BANKS; position++) begin
        $display("b6_checks: bank %0d is %s", position, bank_path[bank]);
        reads_text = {reads_text, $sformatf(" %0d", bank_reads[bank])};
        bank = successor[bank];
      end
      if (bank != first_bank) begin
        fail("the banks read in turn do not form one cycle");
      end
    end else begin
      foreach (bank_path[i]) begin
        $display("b6_checks: %s, order unknown", bank_path[i]);
        reads_text = {reads_text, $sformatf(" %0d", bank_reads[i])};
      end
    end
    text = closest_start < 0 ? "no record followed a read" :
           $sformatf("the closest record start came %0d cycles after the read before it", closest_start);
    $display("b6_checks: reads by bank%s; %0d records, %0d beats, %0d start on the bank read last, %0d start waits, %0d wrap the buffer; %s",
             reads_text, records, beats, same_bank_starts, waits, wrapped_records, text);
    if (errors == 0) begin
      $display("B6 CHECKS PASS");
    end else begin
      $display("B6 CHECK FAIL: %0d checks failed", errors);
    end
  end

endmodule

// Attach the checks to every 512x32 macro and to the block's ports
bind RM_IHPSG13_2P_512x32_c2_bm_bist b6_bank_check #(
  .ADDRESS_BITS(9)
) u_b6_bank_check (
  .B_CLK(B_CLK),
  .B_MEN(B_MEN),
  .B_WEN(B_WEN),
  .B_REN(B_REN),
  .B_ADDR(B_ADDR),
  .B_DOUT(B_DOUT)
);

bind elblag_trig b6_port_check #(
  .BANKS(6)
) u_b6_port_check (
  .clk(clk),
  .rst_n(rst_n),
  .s_iq_tvalid(s_iq_tvalid),
  .m_cap_tvalid(m_cap_tvalid),
  .m_cap_tdata(m_cap_tdata),
  .m_cap_tuser(m_cap_tuser),
  .m_cap_tlast(m_cap_tlast),
  .m_cap_tready(m_cap_tready),
  .trig_pulse(trig_pulse),
  .trig_index(trig_index)
);
