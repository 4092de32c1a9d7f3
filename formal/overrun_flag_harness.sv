// Overrun flag proof harness

module overrun_flag_harness (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_iq_tvalid,
  input  logic [31:0]  s_iq_tdata,
  input  logic         m_cap_tready,
  input  logic         pt_in_valid,
  input  logic [127:0] pt_in_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data
);

  logic         m_cap_tvalid;
  logic [31:0]  m_cap_tdata;
  logic         m_cap_tuser;
  logic         m_cap_tlast;
  logic         trig_pulse;
  logic [31:0]  trig_index;
  logic         pt_out_valid;
  logic [127:0] pt_out_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [7:0]   scan_out;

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

  // Sample the flag's inputs, which the script cuts free of the units that drive them
  logic started = 1'b0;
  logic was_running = 1'b0;
  logic was_set = 1'b0;
  logic was_cleared = 1'b0;
  logic was_flagged = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    was_running <= dut.main_rst_n;
    was_set <= dut.qualified_trigger && dut.record_filling;
    was_cleared <= dut.overrun_clear;
    was_flagged <= dut.overrun_flag;
  end

  // A trigger that qualifies while the record fills sets the flag, also in
  // the cycle of its clear; the clear alone clears it; otherwise it holds
  always_comb begin
    if (started && was_running && dut.main_rst_n) begin
      if (was_set) begin
        assert (dut.overrun_flag);
      end else if (was_cleared) begin
        assert (!dut.overrun_flag);
      end else begin
        assert (dut.overrun_flag == was_flagged);
      end
    end
  end

  // Reach the meeting of a set and a clear
  always_comb begin
    if (started && was_running && dut.main_rst_n) begin
      cover (was_set && was_cleared && was_flagged);
    end
  end

endmodule
