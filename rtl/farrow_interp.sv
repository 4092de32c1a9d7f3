// Piecewise-parabolic Farrow interpolator

module farrow_interp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [11:0] filter_i,
  input  logic signed [11:0] filter_q,
  input  logic [7:0]         mu,
  input  logic               strobe,
  output logic signed [11:0] y_i,
  output logic signed [11:0] y_q,
  output logic               y_strobe
);

  logic       advance_clk;
  logic [7:0] mu_delayed;
  logic       strobe_delayed;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'sd2047;
    end
    if (value < -15'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Carry mu and the strobe with the first Horner step
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_delayed <= '0;
      strobe_delayed <= 1'b0;
      y_strobe <= 1'b0;
    end else begin
      mu_delayed <= mu;
      strobe_delayed <= strobe;
      y_strobe <= strobe_delayed;
    end
  end

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    logic signed [11:0] x_2;
    logic signed [11:0] x_1;
    logic signed [11:0] x_0;
    logic signed [11:0] x_m1;
    logic signed [13:0] a_2;
    logic signed [14:0] a_1;
    logic signed [11:0] x_0_a;
    logic signed [23:0] horner_first;
    logic signed [17:0] t;
    logic signed [11:0] x_0_t;
    logic signed [25:0] horner_second;
    logic signed [11:0] y;

    if (rail == 0) begin : g_i
      assign x_2 = filter_i;
      assign y_i = y;
    end else begin : g_q
      assign x_2 = filter_q;
      assign y_q = y;
    end

    // Keep the last three filter outputs
    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        x_1 <= '0;
        x_0 <= '0;
        x_m1 <= '0;
      end else begin
        x_1 <= x_2;
        x_0 <= x_1;
        x_m1 <= x_0;
      end
    end

    // Form the doubled parabola coefficients
    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        a_2 <= '0;
        a_1 <= '0;
        x_0_a <= '0;
      end else begin
        a_2 <= 14'(x_2) - 14'(x_1) - 14'(x_0) + 14'(x_m1);
        a_1 <= 15'(x_1) + 15'(x_1) + 15'(x_1) - 15'(x_2) - 15'(x_0) - 15'(x_m1);
        x_0_a <= x_0;
      end
    end

    // Horner step one: a_2 mu + a_1
    assign horner_first = a_2 * signed'({1'b0, mu}) + (24'(a_1) <<< 8);

    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        t <= '0;
        x_0_t <= '0;
      end else begin
        t <= horner_first[23:6];
        x_0_t <= x_0_a;
      end
    end

    // Horner step two: t mu + 2 x_0, rounded
    assign horner_second = t * signed'({1'b0, mu_delayed}) + (26'(x_0_t) <<< 11) + 26'sd1024;

    always_ff @(posedge advance_clk or negedge rst_n) begin
      if (!rst_n) begin
        y <= '0;
      end else begin
        y <= saturate(horner_second[25:11]);
      end
    end
  end

endmodule
