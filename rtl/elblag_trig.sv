// Elblag-TRIG top level

module elblag_trig #(
  parameter int TAPS = 11
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_iq_tvalid,
  input  logic [31:0]  s_iq_tdata,

  output logic         m_cap_tvalid,
  output logic [31:0]  m_cap_tdata,
  output logic         m_cap_tuser,
  output logic         m_cap_tlast,
  input  logic         m_cap_tready,

  output logic         trig_pulse,
  output logic [31:0]  trig_index,

  input  logic         pt_in_valid,
  input  logic [127:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [127:0] pt_out_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Trigger path latency in samples, fixed by its pipeline depth
  localparam int PATH_LATENCY = 16;

  localparam int CONFIG_WIDTH = 256;
  localparam int STATUS_WIDTH = 69;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // Reset synchronizers
  logic main_rst_n;
  logic ring_domain_rst_n;

  reset_sync u_main_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(main_rst_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_domain_rst_n)
  );

  // Register ring
  logic [5:0]  ring_read_address;
  logic [31:0] ring_read_data;
  logic        ring_write_strobe;
  logic [5:0]  ring_write_address;
  logic [31:0] ring_write_data;

  ring_node u_ring_node (
    .clk(ring_clk),
    .rst_n(ring_domain_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .read_address(ring_read_address),
    .read_data(ring_read_data),
    .write_strobe(ring_write_strobe),
    .write_address(ring_write_address),
    .write_data(ring_write_data)
  );

  logic                    ring_enable;
  logic [3:0]              ring_shift;
  logic [31:0]             ring_threshold;
  logic [63:0]             ring_sync_word;
  logic [31:0]             ring_sync_mask;
  logic [11:0]             ring_pre_length;
  logic [11:0]             ring_post_length;
  logic [31:0]             ring_loop_gains;
  logic [63:0]             ring_coef;
  logic [2:0]              ring_clear_request;
  logic                    ring_config_changed;
  logic                    ring_config_taken;
  logic [STATUS_WIDTH-1:0] ring_status;

  ring_regs u_ring_regs (
    .clk(ring_clk),
    .rst_n(ring_domain_rst_n),
    .read_address(ring_read_address),
    .read_data(ring_read_data),
    .write_strobe(ring_write_strobe),
    .write_address(ring_write_address),
    .write_data(ring_write_data),
    .status_flags(ring_status[68:64]),
    .status_trigger_count(ring_status[63:32]),
    .status_trigger_index(ring_status[31:0]),
    .cfg_enable(ring_enable),
    .cfg_shift(ring_shift),
    .cfg_threshold(ring_threshold),
    .cfg_sync_word(ring_sync_word),
    .cfg_sync_mask(ring_sync_mask),
    .cfg_pre_length(ring_pre_length),
    .cfg_post_length(ring_post_length),
    .cfg_loop_gains(ring_loop_gains),
    .cfg_coef(ring_coef),
    .clear_request(ring_clear_request),
    .config_changed(ring_config_changed),
    .config_taken(ring_config_taken)
  );

  // Configuration and status crossing
  logic [CONFIG_WIDTH-1:0] config_active;
  logic                    config_loaded;
  logic                    config_copied;
  logic [STATUS_WIDTH-1:0] status_image;

  config_cdc #(
    .CONFIG_WIDTH(CONFIG_WIDTH),
    .STATUS_WIDTH(STATUS_WIDTH)
  ) u_config_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_domain_rst_n),
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .config_image({ring_clear_request, ring_enable, ring_shift, ring_threshold, ring_sync_word, ring_sync_mask,
                   ring_pre_length, ring_post_length, ring_loop_gains, ring_coef}),
    .config_changed(ring_config_changed),
    .config_taken(ring_config_taken),
    .status_copy(ring_status),
    .config_active(config_active),
    .config_loaded(config_loaded),
    .config_copied(config_copied),
    .status_image(status_image)
  );

  logic [2:0]  cfg_clear;
  logic        cfg_enable;
  logic [3:0]  cfg_shift;
  logic [31:0] cfg_threshold;
  logic [63:0] cfg_sync_word;
  logic [31:0] cfg_sync_mask;
  logic [11:0] cfg_pre_length;
  logic [11:0] cfg_post_length;
  logic [31:0] cfg_loop_gains;
  logic [63:0] cfg_coef;

  assign {cfg_clear, cfg_enable, cfg_shift, cfg_threshold, cfg_sync_word, cfg_sync_mask,
          cfg_pre_length, cfg_post_length, cfg_loop_gains, cfg_coef} = config_active;

  // Trigger path
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        trig_event;

  trigger_path #(
    .TAPS(TAPS)
  ) u_trigger_path (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .s_iq_tvalid(s_iq_tvalid),
    .s_iq_tdata(s_iq_tdata),
    .cfg_shift(cfg_shift),
    .cfg_coef(cfg_coef),
    .cfg_sync_word(cfg_sync_word),
    .cfg_sync_mask(cfg_sync_mask),
    .cfg_threshold(cfg_threshold),
    .cfg_timing_kp(cfg_loop_gains[7:0]),
    .cfg_timing_ki(cfg_loop_gains[15:8]),
    .cfg_carrier_kp(cfg_loop_gains[23:16]),
    .cfg_carrier_ki(cfg_loop_gains[31:24]),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .trig_event(trig_event)
  );

  // Capture controller and buffer
  logic        write_commit;
  logic [3:0]  write_bank;
  logic [7:0]  write_word;
  logic        read_issue;
  logic [3:0]  read_bank;
  logic [7:0]  read_word;
  logic        read_user;
  logic        read_last;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        capture_busy;
  logic [31:0] trigger_count;
  logic        writer_held_event;
  logic        trigger_dropped_event;

  // Keep these for the overrun flag of ECO 2, which is added to the frozen netlist
  (* keep *) logic qualified_trigger;
  (* keep *) logic record_filling;

  capture_ctrl #(
    .PATH_LATENCY(PATH_LATENCY)
  ) u_capture_ctrl (
    .clk(clk),
    .rst_n(main_rst_n),
    .sample_valid(sample_valid),
    .trig_event(trig_event),
    .cfg_enable(cfg_enable),
    .cfg_loaded(config_loaded),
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
    .busy(capture_busy),
    .trigger_count(trigger_count),
    .writer_held_event(writer_held_event),
    .trigger_dropped_event(trigger_dropped_event),
    .qualified_trigger(qualified_trigger),
    .record_filling(record_filling)
  );

  capture_buffer u_capture_buffer (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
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

  // Apply each clear once, in the cycle after its image is copied
  logic       writer_held_flag;
  logic       trigger_dropped_flag;
  logic [1:0] status_clear;

  // Keep the clear of the reserved overrun bit for ECO 2
  (* keep *) logic overrun_clear;

  assign status_clear = config_copied ? cfg_clear[1:0] : 2'b00;
  assign overrun_clear = config_copied && cfg_clear[2];

  always_ff @(posedge clk or negedge main_rst_n) begin
    if (!main_rst_n) begin
      writer_held_flag <= 1'b0;
      trigger_dropped_flag <= 1'b0;
    end else begin
      writer_held_flag <= writer_held_event || (writer_held_flag && !status_clear[0]);
      trigger_dropped_flag <= trigger_dropped_event || (trigger_dropped_flag && !status_clear[1]);
    end
  end

  // Bit 2 of the status flags is reserved for the overrun flag
  assign status_image = {config_loaded, capture_busy, 1'b0, trigger_dropped_flag, writer_held_flag, trigger_count, trig_index};

  // Raw sample bus
  raw_bus_pipe u_raw_bus_pipe (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .in_valid(pt_in_valid),
    .in_data(pt_in_data),
    .out_valid(pt_out_valid),
    .out_data(pt_out_data)
  );

endmodule
