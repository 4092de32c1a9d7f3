// Two-port 256x32 SRAM

module sram_2p_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_turn,
  input  logic        write_select,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Register the write port beside the macro. The address and data load in
  // every cycle of this bank's turn, and the write enable only when a sample
  // is committed to it, so that the clock gate's enable is a decode of the write
  // pointer's port copy and not the pointer comparison.
  logic        write_enable;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_select;
    end
  end

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_turn),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Port A writes, port B reads. B_DOUT holds between reads.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address_q),
    .A_DIN(write_data_q),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'h00),
    .A_BIST_DIN(32'h00000000),
    .A_BIST_BM(32'h00000000),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'h00000000),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(32'h00000000),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'h00),
    .B_BIST_DIN(32'h00000000),
    .B_BIST_BM(32'h00000000)
  );

endmodule
