// Bank range proof harness

module bank_range_harness (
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
  logic [3:0]  write_bank;
  logic [7:0]  write_word;
  logic        read_issue;
  logic [3:0]  read_bank;
  logic [7:0]  read_word;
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

  // Bank numbers stay within the twelve banks, and the write port copy of
  // the write pointer equals the pointer
  always_comb begin
    if (started) begin
      assert (write_bank <= 4'd11);
      assert (write_bank == u_capture_ctrl.pointer_bank);
      assert (write_word == u_capture_ctrl.pointer_word);
      assert (read_bank <= 4'd11);
      assert (u_capture_ctrl.derived_offset_bank <= 4'd11);
      assert (!u_capture_ctrl.qualified_q || (u_capture_ctrl.qualified_bank <= 4'd11));
    end
  end

  // The read enable of banks 4 to 7 in capture_buffer compares all four bits
  // of read_bank. Without bit 3 it would also match banks 12 to 15, which the
  // range above rules out, so the enables are the same either way.
  always_comb begin
    if (started && read_issue) begin
      for (int bank = 4; bank < 8; bank++) begin
        assert ((read_bank == 4'(bank)) == ({1'b0, read_bank[2:0]} == 4'(bank)));
      end
    end
  end

endmodule
