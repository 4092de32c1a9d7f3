// Four-state simulation of the outputs

`timescale 1ns/1ps

module four_state;

  parameter string CASE_NAME = "tests/cases/short";
  parameter real CLOCK_NS = 7.142;
  parameter real RING_NS = 50.0;
  parameter real RING_PHASE_NS = 13.377;
  parameter int VALID_PERCENT = 75;
  parameter int RESET_AT_SAMPLE = 1500;
  parameter int REPORT_LIMIT = 20;

  // Register map addresses of the interface specification
  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] SHIFT = 6'h02;
  localparam logic [5:0] THRESHOLD = 6'h03;
  localparam logic [5:0] SYNC_WORD_LO = 6'h04;
  localparam logic [5:0] SYNC_WORD_HI = 6'h05;
  localparam logic [5:0] SYNC_MASK = 6'h06;
  localparam logic [5:0] PRE_LENGTH = 6'h07;
  localparam logic [5:0] POST_LENGTH = 6'h08;
  localparam logic [5:0] LOOP_GAINS = 6'h09;
  localparam logic [5:0] COEF_LO = 6'h0A;
  localparam logic [5:0] COEF_HI = 6'h0B;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         s_iq_tvalid = 1'b0;
  logic [31:0]  s_iq_tdata = 'x;
  logic         m_cap_tready = 1'b0;
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_in_data = 'x;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 'x;

  wire          m_cap_tvalid;
  wire  [31:0]  m_cap_tdata;
  wire          m_cap_tuser;
  wire          m_cap_tlast;
  wire          trig_pulse;
  wire  [31:0]  trig_index;
  wire          pt_out_valid;
  wire  [127:0] pt_out_data;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [7:0]   scan_out;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLOCK_NS / 2) clk = !clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_NS / 2) ring_clk = !ring_clk;
  end

  // Load the case data of the trigger path model
  logic [31:0] samples [4096];
  logic [31:0] config_words [64];

  // Check the outputs once each reset has acted, and the raw bus data once
  // its first valid word has passed, since those registers have no reset
  bit main_checked = 1'b0;
  bit raw_bus_passed = 1'b0;
  bit ring_checked = 1'b0;
  int main_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;

  task automatic check_known(string name, string bits);
    bit unknown;
    unknown = 1'b0;
    for (int index = 0; index < bits.len(); index++) begin
      if (bits[index] == "x" || bits[index] == "z") begin
        unknown = 1'b1;
      end
    end
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("four_state: %s is %0d'b%s at %0t ps", name, bits.len(), bits, $time);
      end
    end
  endtask

  always @(negedge clk) begin
    if (main_checked) begin
      main_checks++;
      check_known("m_cap_tvalid", $sformatf("%b", m_cap_tvalid));
      check_known("m_cap_tuser", $sformatf("%b", m_cap_tuser));
      check_known("m_cap_tlast", $sformatf("%b", m_cap_tlast));
      check_known("m_cap_tdata", $sformatf("%b", m_cap_tdata));
      check_known("trig_pulse", $sformatf("%b", trig_pulse));
      check_known("trig_index", $sformatf("%b", trig_index));
      check_known("pt_out_valid", $sformatf("%b", pt_out_valid));
      check_known("scan_out", $sformatf("%b", scan_out));
    end
    if (raw_bus_passed) begin
      check_known("pt_out_data", $sformatf("%b", pt_out_data));
    end
    if (pt_out_valid === 1'b1) begin
      raw_bus_passed = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_checks++;
      check_known("ring_out_valid", $sformatf("%b", ring_out_valid));
      check_known("ring_out_data", $sformatf("%b", ring_out_data));
    end
  end

  // Count triggers and record beats
  int triggers = 0;
  int beats = 0;
  int records = 0;

  always @(posedge clk) begin
    if (trig_pulse === 1'b1) begin
      triggers++;
      $display("four_state: trig_pulse with trig_index %0d at %0t ps", trig_index, $time);
    end
    if (m_cap_tvalid === 1'b1 && m_cap_tready === 1'b1) begin
      beats++;
      if (m_cap_tlast === 1'b1) begin
        records++;
        $display("four_state: record of %0d beats ends at %0t ps", beats, $time);
      end
    end
  end

  // Drive raw bus traffic and sink stalls in every cycle, with unknown data while invalid
  always @(negedge clk) begin
    m_cap_tready <= ($urandom_range(99) < 70);
    if ($urandom_range(99) < 50) begin
      pt_in_valid <= 1'b1;
      pt_in_data <= {$urandom, $urandom, $urandom, $urandom};
    end else begin
      pt_in_valid <= 1'b0;
      pt_in_data <= 'x;
    end
  end

  // Send one six-word frame, then idle with the data unknown
  task automatic ring_frame(logic [7:0] hops, logic [7:0] command, logic [31:0] data, int cut_after = 6);
    logic [47:0] words;
    words = {hops, command, data};
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = words[47 - 8 * index -: 8];
      if (index == cut_after) begin
        ring_rst_n = 1'b0;
        $display("four_state: ring_rst_n asserted in the middle of a frame at %0t ps", $time);
      end
    end
    repeat (2) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 'x;
    end
  endtask

  task automatic ring_write(logic [5:0] address, logic [31:0] data);
    ring_frame(8'd0, {2'b01, address}, data);
  endtask

  task automatic ring_read(logic [5:0] address);
    ring_frame(8'd0, {2'b00, address}, 32'h0);
  endtask

  // Stream the case's samples with gaps
  task automatic stream_samples(int count);
    int index = 0;
    while (index < count) begin
      @(negedge clk);
      if ($urandom_range(99) < VALID_PERCENT) begin
        s_iq_tvalid = 1'b1;
        s_iq_tdata = samples[index];
        index++;
      end else begin
        s_iq_tvalid = 1'b0;
        s_iq_tdata = 'x;
      end
      if (index == RESET_AT_SAMPLE) begin
        rst_n = 1'b0;
        $display("four_state: rst_n asserted in mid-traffic at %0t ps", $time);
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        index++;
      end
    end
    @(negedge clk);
    s_iq_tvalid = 1'b0;
    s_iq_tdata = 'x;
  endtask

  initial begin
    int sample_count;

    $readmemh({CASE_NAME, ".samples.hex"}, samples);
    $readmemh({CASE_NAME, ".config.hex"}, config_words);
    sample_count = config_words[0];
    if ($isunknown(config_words[9]) || sample_count < RESET_AT_SAMPLE || sample_count > 4096) begin
      $display("four_state: cannot read the case %s", CASE_NAME);
      $finish;
    end
    $display("four_state: case %s, %0d samples", CASE_NAME, sample_count);

    // Assert both resets with every input known but the idle data
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (2) @(negedge clk);
        main_checked = 1'b1;
      end
      begin
        repeat (2) @(negedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    $display("four_state: both resets have acted, checking the outputs from %0t ps", $time);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Configure over the ring while the input is idle
    ring_write(SHIFT, config_words[2]);
    ring_write(COEF_LO, config_words[3]);
    ring_write(COEF_HI, config_words[4]);
    ring_write(SYNC_WORD_LO, config_words[5]);
    ring_write(SYNC_WORD_HI, config_words[6]);
    ring_write(SYNC_MASK, config_words[7]);
    ring_write(THRESHOLD, config_words[8]);
    ring_write(LOOP_GAINS, config_words[9]);
    ring_write(PRE_LENGTH, 32'd16);
    ring_write(POST_LENGTH, 32'd16);
    ring_write(CONTROL, 32'd1);
    repeat (20) @(negedge ring_clk);
    $display("four_state: ring configuration written at %0t ps", $time);

    // Run traffic on both clocks, then reset the ring domain alone in mid-frame
    fork
      stream_samples(sample_count);
      begin
        repeat (6) begin
          ring_read(STATUS);
          ring_frame(8'd2, {2'b01, THRESHOLD}, 32'h0000_1234);
          repeat (20) @(negedge ring_clk);
        end
        ring_frame(8'd0, {2'b01, PRE_LENGTH}, 32'd8, 2);
        repeat (3) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_frame(8'd0, {2'b01, PRE_LENGTH}, 32'd8);
        ring_read(CONTROL);
      end
    join
    repeat (100) @(negedge clk);

    $display("four_state: %0d main and %0d ring output checks, %0d unknown values", main_checks, ring_checks, unknowns);
    $display("four_state: %0d triggers, %0d records, %0d beats", triggers, records, beats);
    $display("four_state: simulation done");
    $finish;
  end

endmodule
