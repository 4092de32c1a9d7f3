// Six-bank range proof harness

module b6_bank_range_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic        trig_event,
  input logic        cfg_enable,
  input logic        cfg_loaded,
  input logic [11:0] cfg_pre_length,
  input logic [11:0] cfg_post_length,
  input logic        beat_valid,
  input logic [31:0] beat_data,
  input logic        beat_user,
  input logic        beat_last,
  input logic        m_cap_tready
);

  // Start from reset; everything else is free
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic        write_commit;
  logic [2:0]  write_bank;
  logic [8:0]  write_word;
  logic        read_issue;
  logic [2:0]  read_bank;
  logic [8:0]  read_word;
  logic        read_user;
  logic        read_last;
  logic        m_cap_tvalid;
  logic [31:0] m_cap_tdata;
  logic        m_cap_tuser;
  logic        m_cap_tlast;
  logic        trig_pulse;
  logic [31:0] trig_index;
  logic        busy;
  logic [31:0] trigger_count;
  logic        writer_held_event;
  logic        trigger_dropped_event;
  logic        qualified_trigger;
  logic        record_filling;

  // The design's own path latency, because the start bank depends on it. The
  // buffer's beats come back as free inputs, which covers every read timing.
  capture_ctrl u_capture_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .sample_valid(sample_valid),
    .trig_event(trig_event),
    .cfg_enable(cfg_enable),
    .cfg_loaded(cfg_loaded),
    .cfg_pre_length(cfg_pre_length),
    .cfg_post_length(cfg_post_length),
    .write_commit(write_commit),
    .write_bank(write_bank),
    .write_word(write_word),
    .read_issue(read_issue),
    .read_bank(read_bank),
    .read_word(read_word),
    .read_user(read_user),
    .read_last(read_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .beat_last(beat_last),
    .m_cap_tvalid(m_cap_tvalid),
    .m_cap_tdata(m_cap_tdata),
    .m_cap_tuser(m_cap_tuser),
    .m_cap_tlast(m_cap_tlast),
    .m_cap_tready(m_cap_tready),
    .trig_pulse(trig_pulse),
    .trig_index(trig_index),
    .busy(busy),
    .trigger_count(trigger_count),
    .writer_held_event(writer_held_event),
    .trigger_dropped_event(trigger_dropped_event),
    .qualified_trigger(qualified_trigger),
    .record_filling(record_filling)
  );

  // Bank numbers stay within the six banks, and the write port copy of the
  // write pointer equals the pointer
  always_comb begin
    if (started) begin
      assert (write_bank <= 3'd5);
      assert (write_bank == u_capture_ctrl.pointer_bank);
      assert (write_word == u_capture_ctrl.pointer_word);
      assert (read_bank <= 3'd5);
      assert (u_capture_ctrl.derived_offset_bank <= 3'd5);
      assert (!u_capture_ctrl.qualified_q || (u_capture_ctrl.qualified_bank <= 3'd5));
    end
  end

  // Check the divide by 6 of the start offset for every record length
  always_comb begin
    if (started) begin
      assert ((13'(u_capture_ctrl.derived_offset_word) * 13'd6 + 13'(u_capture_ctrl.derived_offset_bank)) == 13'(u_capture_ctrl.derived_span));
    end
  end

  // Check that a record starts at the write position less the start offset,
  // modulo the 3,072 positions
  logic [12:0] write_position;
  logic [12:0] start_position;
  logic [11:0] expected_start = 12'd0;
  logic [11:0] qualified_start;

  assign write_position = 13'(u_capture_ctrl.pointer_word) * 13'd6 + 13'(u_capture_ctrl.pointer_bank);
  assign start_position = write_position - 13'(u_capture_ctrl.derived_span);
  assign qualified_start = 12'(13'(u_capture_ctrl.qualified_word) * 13'd6 + 13'(u_capture_ctrl.qualified_bank));

  always_ff @(posedge clk) begin
    if (u_capture_ctrl.qualify) begin
      expected_start <= start_position[12] ? 12'(start_position + 13'd3072) : 12'(start_position);
    end
  end

  always_comb begin
    if (started && u_capture_ctrl.qualified_q) begin
      assert (qualified_start == expected_start);
    end
  end

endmodule
