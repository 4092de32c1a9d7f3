// Decision-directed QPSK carrier loop

module carrier_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               advance,
  input  logic signed [11:0] y_i,
  input  logic signed [11:0] y_q,
  input  logic               y_strobe,
  input  logic [7:0]         cfg_carrier_kp,
  input  logic [7:0]         cfg_carrier_ki,
  output logic signed [10:0] z_i,
  output logic signed [10:0] z_q,
  output logic               z_strobe
);

  logic               advance_clk;
  logic               phase_clk;
  logic signed [9:0]  scaled_i;
  logic signed [9:0]  scaled_q;
  logic signed [7:0]  cosine;
  logic signed [7:0]  sine;
  logic signed [16:0] product_ic;
  logic signed [16:0] product_qs;
  logic signed [16:0] product_qc;
  logic signed [16:0] product_is;
  logic               rotator_strobe;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;
  logic signed [8:0]  decision_i;
  logic signed [8:0]  decision_q;
  logic signed [10:0] detector_q;
  logic signed [10:0] detector_i;
  logic signed [10:0] phase_error;
  logic               error_strobe;
  logic signed [13:0] product_p;
  logic signed [13:0] product_i;
  logic               product_strobe;
  logic signed [13:0] proportional_term;
  logic signed [13:0] integral_term;
  logic               term_strobe;
  logic [15:0]        theta;
  logic signed [19:0] integrator;
  logic signed [20:0] integrator_sum;
  logic [7:0]         table_index;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  clock_gate u_phase_gate (
    .clk(clk),
    .enable(advance & term_strobe),
    .test_enable(scan_en),
    .gated_clk(phase_clk)
  );

  // Quarter wave of 127 sin(2 pi k / 256)
  function automatic logic [6:0] quarter_wave(input logic [6:0] k);
    case (k)
      7'd0: return 7'd0;
      7'd1: return 7'd3;
      7'd2: return 7'd6;
      7'd3: return 7'd9;
      7'd4: return 7'd12;
      7'd5: return 7'd16;
      7'd6: return 7'd19;
      7'd7: return 7'd22;
      7'd8: return 7'd25;
      7'd9: return 7'd28;
      7'd10: return 7'd31;
      7'd11: return 7'd34;
      7'd12: return 7'd37;
      7'd13: return 7'd40;
      7'd14: return 7'd43;
      7'd15: return 7'd46;
      7'd16: return 7'd49;
      7'd17: return 7'd51;
      7'd18: return 7'd54;
      7'd19: return 7'd57;
      7'd20: return 7'd60;
      7'd21: return 7'd63;
      7'd22: return 7'd65;
      7'd23: return 7'd68;
      7'd24: return 7'd71;
      7'd25: return 7'd73;
      7'd26: return 7'd76;
      7'd27: return 7'd78;
      7'd28: return 7'd81;
      7'd29: return 7'd83;
      7'd30: return 7'd85;
      7'd31: return 7'd88;
      7'd32: return 7'd90;
      7'd33: return 7'd92;
      7'd34: return 7'd94;
      7'd35: return 7'd96;
      7'd36: return 7'd98;
      7'd37: return 7'd100;
      7'd38: return 7'd102;
      7'd39: return 7'd104;
      7'd40: return 7'd106;
      7'd41: return 7'd107;
      7'd42: return 7'd109;
      7'd43: return 7'd111;
      7'd44: return 7'd112;
      7'd45: return 7'd113;
      7'd46: return 7'd115;
      7'd47: return 7'd116;
      7'd48: return 7'd117;
      7'd49: return 7'd118;
      7'd50: return 7'd120;
      7'd51: return 7'd121;
      7'd52: return 7'd122;
      7'd53: return 7'd122;
      7'd54: return 7'd123;
      7'd55: return 7'd124;
      7'd56: return 7'd125;
      7'd57: return 7'd125;
      7'd58: return 7'd126;
      7'd59: return 7'd126;
      7'd60: return 7'd126;
      7'd61: return 7'd127;
      7'd62: return 7'd127;
      7'd63: return 7'd127;
      7'd64: return 7'd127;
      default: return 7'd0;
    endcase
  endfunction

  function automatic logic signed [7:0] sine_of(input logic [7:0] index);
    logic [6:0] magnitude;
    if (index[6]) begin
      magnitude = quarter_wave(7'd64 - {1'b0, index[5:0]});
    end else begin
      magnitude = quarter_wave({1'b0, index[5:0]});
    end
    if (index[7]) begin
      return -signed'({1'b0, magnitude});
    end
    return signed'({1'b0, magnitude});
  endfunction

  // Rotate by minus theta
  assign scaled_i = y_i[11:2];
  assign scaled_q = y_q[11:2];

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
      rotator_strobe <= 1'b0;
    end else begin
      product_ic <= scaled_i * cosine;
      product_qs <= scaled_q * sine;
      product_qc <= scaled_q * cosine;
      product_is <= scaled_i * sine;
      rotator_strobe <= y_strobe;
    end
  end

  assign rotated_i = 18'(product_ic) + 18'(product_qs) + 18'sd64;
  assign rotated_q = 18'(product_qc) - 18'(product_is) + 18'sd64;

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_i <= '0;
      z_q <= '0;
      z_strobe <= 1'b0;
    end else begin
      z_i <= rotated_i[17:7];
      z_q <= rotated_q[17:7];
      z_strobe <= rotator_strobe;
    end
  end

  // Phase detector on the sign decisions
  assign decision_i = z_i[10:2];
  assign decision_q = z_q[10:2];
  assign detector_q = decision_i[8] ? -11'(decision_q) : 11'(decision_q);
  assign detector_i = decision_q[8] ? -11'(decision_i) : 11'(decision_i);

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
      error_strobe <= 1'b0;
    end else begin
      phase_error <= detector_q - detector_i;
      error_strobe <= z_strobe;
    end
  end

  // Scale by the gain mantissas
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_p <= '0;
      product_i <= '0;
      product_strobe <= 1'b0;
    end else begin
      product_p <= phase_error * signed'({1'b0, cfg_carrier_kp[3:0]});
      product_i <= phase_error * signed'({1'b0, cfg_carrier_ki[3:0]});
      product_strobe <= error_strobe;
    end
  end

  // Truncate by the gain shifts
  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_term <= '0;
      integral_term <= '0;
      term_strobe <= 1'b0;
    end else begin
      proportional_term <= product_p >>> cfg_carrier_kp[7:4];
      integral_term <= product_i >>> cfg_carrier_ki[7:4];
      term_strobe <= product_strobe;
    end
  end

  // Advance the phase and the frequency on a symbol
  assign integrator_sum = 21'(integrator) + 21'(integral_term);

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
      integrator <= '0;
    end else begin
      theta <= theta + {proportional_term, 2'b00} + integrator[19:4];
      if (integrator_sum > 21'sd524287) begin
        integrator <= 20'sd524287;
      end else if (integrator_sum < -21'sd524288) begin
        integrator <= -20'sd524288;
      end else begin
        integrator <= integrator_sum[19:0];
      end
    end
  end

  // Look up the phasor
  assign table_index = theta[15:8];

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= '0;
      sine <= '0;
    end else begin
      cosine <= sine_of(table_index + 8'd64);
      sine <= sine_of(table_index);
    end
  end

endmodule
