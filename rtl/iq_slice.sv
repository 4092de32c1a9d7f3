// IQ input register and slice

module iq_slice (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              s_iq_tvalid,
  input  logic [31:0]       s_iq_tdata,
  input  logic [3:0]        cfg_shift,
  output logic              sample_valid,
  output logic [31:0]       sample_data,
  output logic signed [9:0] slice_i,
  output logic signed [9:0] slice_q
);

  logic              advance_clk;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_data <= '0;
    end else begin
      sample_valid <= s_iq_tvalid;
      sample_data <= s_iq_tdata;
    end
  end

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(sample_valid),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  function automatic logic signed [9:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd511) begin
      return 10'sd511;
    end
    if (value < -16'sd512) begin
      return -10'sd512;
    end
    return value[9:0];
  endfunction

  // Shift each rail
  assign shifted_i = signed'(sample_data[15:0]) >>> cfg_shift;
  assign shifted_q = signed'(sample_data[31:16]) >>> cfg_shift;

  // Saturate to the slice
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_i <= '0;
      slice_q <= '0;
    end else begin
      slice_i <= saturate(shifted_i);
      slice_q <= saturate(shifted_q);
    end
  end

endmodule
