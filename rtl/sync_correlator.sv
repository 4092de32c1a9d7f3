// Sync word correlator

module sync_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [10:0] z_i,
  input  logic signed [10:0] z_q,
  input  logic               z_strobe,
  input  logic [63:0]        cfg_sync_word,
  input  logic [31:0]        cfg_sync_mask,
  input  logic [31:0]        cfg_threshold,
  output logic               trig_event
);

  logic               advance_clk;
  logic               window_clk;
  logic signed [5:0]  soft_i;
  logic signed [5:0]  soft_q;
  logic signed [6:0]  sum_soft;
  logic signed [6:0]  difference_soft;
  logic signed [6:0]  window_sum [32];
  logic signed [6:0]  window_difference [32];
  logic               window_strobe;
  logic signed [9:0]  real_group_next [4];
  logic signed [9:0]  imag_group_next [4];
  logic signed [9:0]  real_group [4];
  logic signed [9:0]  imag_group [4];
  logic               group_strobe;
  logic signed [11:0] real_total;
  logic signed [11:0] imag_total;
  logic [10:0]        real_magnitude;
  logic [10:0]        imag_magnitude;
  logic               magnitude_strobe;
  logic [21:0]        real_square;
  logic [21:0]        imag_square;
  logic               square_strobe;
  logic [22:0]        power;
  logic               power_strobe;
  logic               reached;
  logic               above;
  logic               event_flag;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  clock_gate u_window_gate (
    .clk(clk),
    .enable(advance & z_strobe),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  function automatic logic signed [5:0] soften(input logic signed [10:0] value);
    logic signed [7:0] scaled;
    scaled = value[10:3];
    if (scaled > 8'sd31) begin
      return 6'sd31;
    end
    if (scaled < -8'sd31) begin
      return -6'sd31;
    end
    return scaled[5:0];
  endfunction

  // Quantize the soft symbol
  assign soft_i = soften(z_i);
  assign soft_q = soften(z_q);

  // Store I + Q and Q - I, so that each word symbol selects one of them for each part
  assign sum_soft = 7'(soft_i) + 7'(soft_q);
  assign difference_soft = 7'(soft_q) - 7'(soft_i);

  // Shift the window on a symbol, oldest at 0
  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 32; k++) begin
        window_sum[k] <= '0;
        window_difference[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 31; k++) begin
        window_sum[k] <= window_sum[k+1];
        window_difference[k] <= window_difference[k+1];
      end
      window_sum[31] <= sum_soft;
      window_difference[31] <= difference_soft;
    end
  end

  // Sum groups of eight symbols; a negated term is its complement plus a carry
  always_comb begin
    logic               sign_i;
    logic               sign_q;
    logic               selected;
    logic signed [6:0]  real_value;
    logic signed [6:0]  imag_value;
    for (int g = 0; g < 4; g++) begin
      real_group_next[g] = '0;
      imag_group_next[g] = '0;
      for (int s = 0; s < 8; s++) begin
        sign_i = cfg_sync_word[2*(8*g+s)];
        sign_q = cfg_sync_word[2*(8*g+s)+1];
        selected = cfg_sync_mask[8*g+s];
        real_value = (sign_i ^ sign_q) ? window_difference[8*g+s] : window_sum[8*g+s];
        imag_value = (sign_i ^ sign_q) ? window_sum[8*g+s] : window_difference[8*g+s];
        real_group_next[g] = real_group_next[g]
                           + 10'(signed'((real_value ^ {7{sign_q}}) & {7{selected}}))
                           + 10'({1'b0, sign_q & selected});
        imag_group_next[g] = imag_group_next[g]
                           + 10'(signed'((imag_value ^ {7{sign_i}}) & {7{selected}}))
                           + 10'({1'b0, sign_i & selected});
      end
    end
  end

  // Add the groups and take the magnitudes
  assign real_total = 12'(real_group[0]) + 12'(real_group[1]) + 12'(real_group[2]) + 12'(real_group[3]);
  assign imag_total = 12'(imag_group[0]) + 12'(imag_group[1]) + 12'(imag_group[2]) + 12'(imag_group[3]);

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_strobe <= 1'b0;
      for (int g = 0; g < 4; g++) begin
        real_group[g] <= '0;
        imag_group[g] <= '0;
      end
      group_strobe <= 1'b0;
      real_magnitude <= '0;
      imag_magnitude <= '0;
      magnitude_strobe <= 1'b0;
    end else begin
      window_strobe <= z_strobe;
      for (int g = 0; g < 4; g++) begin
        real_group[g] <= real_group_next[g];
        imag_group[g] <= imag_group_next[g];
      end
      group_strobe <= window_strobe;
      real_magnitude <= real_total[11] ? 11'(-real_total) : 11'(real_total);
      imag_magnitude <= imag_total[11] ? 11'(-imag_total) : 11'(imag_total);
      magnitude_strobe <= group_strobe;
    end
  end

  // Square and add
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_square <= '0;
      imag_square <= '0;
      square_strobe <= 1'b0;
      power <= '0;
      power_strobe <= 1'b0;
    end else begin
      real_square <= real_magnitude * real_magnitude;
      imag_square <= imag_magnitude * imag_magnitude;
      square_strobe <= magnitude_strobe;
      power <= 23'(real_square) + 23'(imag_square);
      power_strobe <= square_strobe;
    end
  end

  // Detect the upward crossing, once per symbol
  assign reached = 32'(power) >= cfg_threshold;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= 1'b1;
      event_flag <= 1'b0;
    end else begin
      event_flag <= power_strobe & reached & ~above;
      if (power_strobe) begin
        above <= reached;
      end
    end
  end

  assign trig_event = advance & event_flag;

endmodule
