// Gardner timing loop

module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  logic               y_strobe,
  input  logic [7:0]         cfg_timing_kp,
  input  logic [7:0]         cfg_timing_ki,
  output logic [7:0]         mu,
  output logic               strobe
);

  logic               advance_clk;
  logic               symbol_clk;
  logic               filter_clk;
  logic signed [6:0]  previous_i;
  logic signed [6:0]  previous_q;
  logic signed [11:0] symbol_i;
  logic signed [11:0] symbol_q;
  logic signed [7:0]  difference_i;
  logic signed [7:0]  difference_q;
  logic signed [6:0]  middle_i;
  logic signed [6:0]  middle_q;
  logic               detector_strobe;
  logic signed [14:0] error_i;
  logic signed [14:0] error_q;
  logic signed [15:0] timing_error;
  logic               error_strobe;
  logic signed [19:0] proportional_next;
  logic signed [19:0] integral_next;
  logic signed [19:0] proportional_term;
  logic signed [19:0] integral_term;
  logic               term_strobe;
  logic signed [21:0] control_sum;
  logic signed [21:0] integrator_sum;
  logic signed [12:0] control;
  logic signed [19:0] integrator;
  logic [15:0]        step;
  logic [15:0]        eta;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  clock_gate u_symbol_gate (
    .clk(clk),
    .enable(advance & y_strobe),
    .test_enable(scan_en),
    .gated_clk(symbol_clk)
  );

  clock_gate u_filter_gate (
    .clk(clk),
    .enable(advance & term_strobe),
    .test_enable(scan_en),
    .gated_clk(filter_clk)
  );

  // Multiply by the mantissa, then truncate by the shift
  function automatic logic signed [19:0] gain_term(input logic signed [15:0] error, input logic [7:0] gain);
    logic signed [19:0] product;
    product = error * signed'({1'b0, gain[3:0]});
    return product >>> gain[7:4];
  endfunction

  // Keep the previous interpolant, scaled for the detector, and the last symbol
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_i <= '0;
      previous_q <= '0;
    end else begin
      previous_i <= y_i[11:5];
      previous_q <= y_q[11:5];
    end
  end

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i <= '0;
      symbol_q <= '0;
    end else begin
      symbol_i <= y_i;
      symbol_q <= y_q;
    end
  end

  // Gardner detector
  assign error_i = middle_i * difference_i;
  assign error_q = middle_q * difference_q;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_i <= '0;
      difference_q <= '0;
      middle_i <= '0;
      middle_q <= '0;
      detector_strobe <= 1'b0;
      timing_error <= '0;
      error_strobe <= 1'b0;
    end else begin
      difference_i <= 8'((13'(y_i) - 13'(symbol_i)) >>> 5);
      difference_q <= 8'((13'(y_q) - 13'(symbol_q)) >>> 5);
      middle_i <= previous_i;
      middle_q <= previous_q;
      detector_strobe <= y_strobe;
      timing_error <= 16'(error_i) + 16'(error_q);
      error_strobe <= detector_strobe;
    end
  end

  // Loop filter terms
  assign proportional_next = gain_term(timing_error, cfg_timing_kp);
  assign integral_next = gain_term(timing_error, cfg_timing_ki);

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_term <= '0;
      integral_term <= '0;
      term_strobe <= 1'b0;
    end else begin
      proportional_term <= proportional_next;
      integral_term <= integral_next;
      term_strobe <= error_strobe;
    end
  end

  // Update the control word and the integrator on a symbol
  assign control_sum = 22'(proportional_term) + 22'(integrator >>> 8);
  assign integrator_sum = 22'(integrator) + 22'(integral_term);

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      integrator <= '0;
    end else begin
      if (control_sum > 22'sd4095) begin
        control <= 13'sd4095;
      end else if (control_sum < -22'sd4096) begin
        control <= -13'sd4096;
      end else begin
        control <= control_sum[12:0];
      end
      if (integrator_sum > 22'sd524287) begin
        integrator <= 20'sd524287;
      end else if (integrator_sum < -22'sd524288) begin
        integrator <= -20'sd524288;
      end else begin
        integrator <= integrator_sum[19:0];
      end
    end
  end

  // NCO
  assign step = 16'h8000 + 16'(control);
  assign strobe = eta < step;
  assign mu = eta[14:7];

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      eta <= '0;
    end else begin
      eta <= eta - step;
    end
  end

endmodule
