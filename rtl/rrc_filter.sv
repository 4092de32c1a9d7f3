// Root-raised-cosine matched filter

module rrc_filter #(
  parameter int TAPS = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [9:0]  slice_i,
  input  logic signed [9:0]  slice_q,
  input  logic [63:0]        cfg_coef,
  output logic signed [11:0] filter_i,
  output logic signed [11:0] filter_q
);

  localparam int CENTRE = (TAPS - 1) / 2;

  logic              advance_clk;
  logic signed [7:0] coef [CENTRE+1];

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  function automatic logic signed [11:0] saturate(input logic signed [15:0] value);
    if (value > 16'sd2047) begin
      return 12'sd2047;
    end
    if (value < -16'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Unpack the coefficients
  for (genvar j = 0; j <= CENTRE; j++) begin : g_coef
    assign coef[j] = signed'(cfg_coef[8*j +: 8]);
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [9:0]  newest;
    logic signed [9:0]  delay [1:TAPS-1];
    logic signed [9:0]  window [TAPS];
    logic signed [10:0] pre [CENTRE+1];
    logic signed [18:0] product [CENTRE+1];
    logic signed [21:0] sum;
    logic signed [21:0] accumulator;
    logic signed [11:0] out;

    if (rail == 0) begin : g_i
      assign newest = slice_i;
      assign filter_i = out;
    end else begin : g_q
      assign newest = slice_q;
      assign filter_q = out;
    end

    // Shift the delay line
    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 1; k < TAPS; k++) begin
          delay[k] <= '0;
        end
      end else begin
        delay[1] <= newest;
        for (int k = 2; k < TAPS; k++) begin
          delay[k] <= delay[k-1];
        end
      end
    end

    always_comb begin
      window[0] = newest;
      for (int k = 1; k < TAPS; k++) begin
        window[k] = delay[k];
      end
    end

    // Fold the symmetric taps
    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j <= CENTRE; j++) begin
          pre[j] <= '0;
        end
      end else begin
        pre[0] <= 11'(window[CENTRE]);
        for (int j = 1; j <= CENTRE; j++) begin
          pre[j] <= 11'(window[CENTRE-j]) + 11'(window[CENTRE+j]);
        end
      end
    end

    // Multiply by the coefficients
    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int j = 0; j <= CENTRE; j++) begin
          product[j] <= '0;
        end
      end else begin
        for (int j = 0; j <= CENTRE; j++) begin
          product[j] <= pre[j] * coef[j];
        end
      end
    end

    // Add the products, with half an output step for rounding
    always_comb begin
      sum = 22'sd32;
      for (int j = 0; j <= CENTRE; j++) begin
        sum = sum + 22'(product[j]);
      end
    end

    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
        out <= '0;
      end else begin
        accumulator <= sum;
        out <= saturate(accumulator[21:6]);
      end
    end
  end

endmodule
