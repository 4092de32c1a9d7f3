// QPSK sync word trigger path

module trigger_path #(
  parameter int TAPS = 11
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        s_iq_tvalid,
  input  logic [31:0] s_iq_tdata,
  input  logic [3:0]  cfg_shift,
  input  logic [63:0] cfg_coef,
  input  logic [63:0] cfg_sync_word,
  input  logic [31:0] cfg_sync_mask,
  input  logic [31:0] cfg_threshold,
  input  logic [7:0]  cfg_timing_kp,
  input  logic [7:0]  cfg_timing_ki,
  input  logic [7:0]  cfg_carrier_kp,
  input  logic [7:0]  cfg_carrier_ki,
  output logic        sample_valid,
  output logic [31:0] sample_data,
  output logic        trig_event
);

  logic signed [9:0]  slice_i;
  logic signed [9:0]  slice_q;
  logic signed [11:0] filter_i;
  logic signed [11:0] filter_q;
  logic [7:0]         mu;
  logic               strobe;
  logic signed [11:0] y_i;
  logic signed [11:0] y_q;
  logic               y_strobe;
  logic signed [10:0] z_i;
  logic signed [10:0] z_q;
  logic               z_strobe;

  iq_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .s_iq_tvalid(s_iq_tvalid),
    .s_iq_tdata(s_iq_tdata),
    .cfg_shift(cfg_shift),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .slice_i(slice_i),
    .slice_q(slice_q)
  );

  rrc_filter #(
    .TAPS(TAPS)
  ) u_filter (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(sample_valid),
    .slice_i(slice_i),
    .slice_q(slice_q),
    .cfg_coef(cfg_coef),
    .filter_i(filter_i),
    .filter_q(filter_q)
  );

  farrow_interp u_interp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(sample_valid),
    .filter_i(filter_i),
    .filter_q(filter_q),
    .mu(mu),
    .strobe(strobe),
    .y_i(y_i),
    .y_q(y_q),
    .y_strobe(y_strobe)
  );

  timing_loop u_timing (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(sample_valid),
    .y_i(y_i),
    .y_q(y_q),
    .y_strobe(y_strobe),
    .cfg_timing_kp(cfg_timing_kp),
    .cfg_timing_ki(cfg_timing_ki),
    .mu(mu),
    .strobe(strobe)
  );

  carrier_loop u_carrier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(sample_valid),
    .y_i(y_i),
    .y_q(y_q),
    .y_strobe(y_strobe),
    .cfg_carrier_kp(cfg_carrier_kp),
    .cfg_carrier_ki(cfg_carrier_ki),
    .z_i(z_i),
    .z_q(z_q),
    .z_strobe(z_strobe)
  );

  sync_correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .advance(sample_valid),
    .z_i(z_i),
    .z_q(z_q),
    .z_strobe(z_strobe),
    .cfg_sync_word(cfg_sync_word),
    .cfg_sync_mask(cfg_sync_mask),
    .cfg_threshold(cfg_threshold),
    .trig_event(trig_event)
  );

endmodule
