// Six-bank read proof harness

module b6_bank_read_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        sample_valid,
  input logic [31:0] sample_data,
  input logic        trig_event,
  input logic        cfg_enable,
  input logic        cfg_loaded,
  input logic [11:0] cfg_pre_length,
  input logic [11:0] cfg_post_length,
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
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_user;
  logic        beat_last;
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

  // A short path latency keeps the counterexample short; the read sequencing does not depend on it
  capture_ctrl #(
    .PATH_LATENCY(2)
  ) u_capture_ctrl (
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

  capture_buffer u_capture_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write_commit(write_commit),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_data(sample_data),
    .read_issue(read_issue),
    .read_bank(read_bank),
    .read_word(read_word),
    .read_user(read_user),
    .read_last(read_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_user(beat_user),
    .beat_last(beat_last)
  );

  // Show that back-to-back reads, stalls, the wrap from bank 5 to bank 0 and
  // a second record are reached
  logic previous_read_issue = 1'b0;
  logic [2:0] previous_read_bank = 3'd0;
  logic [1:0] records_started = 2'd0;

  always_ff @(posedge clk) begin
    previous_read_issue <= read_issue;
    previous_read_bank <= read_bank;
    if (trig_pulse && (records_started != 2'd3)) begin
      records_started <= records_started + 2'd1;
    end
  end

  always_comb begin
    if (rst_n) begin
      cover (read_issue && previous_read_issue);
      cover (read_issue && previous_read_issue && (previous_read_bank == 3'd5) && (read_bank == 3'd0));
      cover (busy && m_cap_tvalid && !m_cap_tready && previous_read_issue);
      cover ((records_started == 2'd2) && read_issue);
    end
  end

endmodule
