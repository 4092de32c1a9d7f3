// Loop filter rounding testbench

`timescale 1ns / 1ps

module rounding_tb;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [7:0]         cfg_carrier_kp = '0;
  logic [7:0]         cfg_carrier_ki = '0;
  logic signed [10:0] z_i;
  logic signed [10:0] z_q;
  logic               z_strobe;

  carrier_loop dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .advance(1'b1),
    .y_i(12'sd0),
    .y_q(12'sd0),
    .y_strobe(1'b0),
    .cfg_carrier_kp(cfg_carrier_kp),
    .cfg_carrier_ki(cfg_carrier_ki),
    .z_i(z_i),
    .z_q(z_q),
    .z_strobe(z_strobe)
  );

  // Drive every product at every shift, the integral term at the opposite shift
  initial begin
    #5 rst_n = 1'b1;
    for (int shift = 0; shift < 16; shift++) begin
      for (int value = -8192; value < 8192; value++) begin
        cfg_carrier_kp = {4'(shift), 4'd1};
        cfg_carrier_ki = {4'(15 - shift), 4'd1};
        force dut.product_p = 14'(value);
        force dut.product_i = 14'(value);
        #1 clk = 1'b1;
        #1 clk = 1'b0;
        $display("R %0d %0d %0d %0d", shift, value, dut.proportional_term, dut.integral_term);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
