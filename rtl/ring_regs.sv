// Ring register file

module ring_regs #(
  parameter logic [31:0] LOOP_GAINS_RESET = 32'h0327114A,
  parameter logic [31:0] COEF_LO_RESET = 32'hF0F6467F,
  parameter logic [31:0] COEF_HI_RESET = 32'h01FD0307
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [5:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_strobe,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,

  input  logic [4:0]  status_flags,
  input  logic [31:0] status_trigger_count,
  input  logic [31:0] status_trigger_index,

  output logic        cfg_enable,
  output logic [3:0]  cfg_shift,
  output logic [31:0] cfg_threshold,
  output logic [63:0] cfg_sync_word,
  output logic [31:0] cfg_sync_mask,
  output logic [11:0] cfg_pre_length,
  output logic [11:0] cfg_post_length,
  output logic [31:0] cfg_loop_gains,
  output logic [63:0] cfg_coef,
  output logic [2:0]  clear_request,
  output logic        config_changed,
  input  logic        config_taken
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] SHIFT = 6'h02;
  localparam logic [5:0] THRESHOLD = 6'h03;
  localparam logic [5:0] SYNC_WORD_LO = 6'h04;
  localparam logic [5:0] SYNC_WORD_HI = 6'h05;
  localparam logic [5:0] SYNC_MASK = 6'h06;
  localparam logic [5:0] PRE_LENGTH = 6'h07;
  localparam logic [5:0] POST_LENGTH = 6'h08;
  localparam logic [5:0] LOOP_GAINS = 6'h09;
  localparam logic [5:0] COEF_LO = 6'h0A;
  localparam logic [5:0] COEF_HI = 6'h0B;
  localparam logic [5:0] TRIGGER_COUNT = 6'h0C;
  localparam logic [5:0] TRIGGER_INDEX = 6'h0D;

  logic config_write;
  logic clear_write;

  assign config_write = write_strobe && (write_address == CONTROL || ((write_address >= SHIFT) && (write_address <= COEF_HI)));
  assign clear_write = write_strobe && (write_address == STATUS) && (write_data[2:0] != 3'b000);
  assign config_changed = config_write || clear_write;

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_shift <= '0;
      cfg_threshold <= 32'hFFFFFFFF;
      cfg_sync_word <= '0;
      cfg_sync_mask <= 32'hFFFFFFFF;
      cfg_pre_length <= '0;
      cfg_post_length <= '0;
      cfg_loop_gains <= LOOP_GAINS_RESET;
      cfg_coef <= {COEF_HI_RESET, COEF_LO_RESET};
    end else if (write_strobe) begin
      case (write_address)
        CONTROL: cfg_enable <= write_data[0];
        SHIFT: cfg_shift <= write_data[3:0];
        THRESHOLD: cfg_threshold <= write_data;
        SYNC_WORD_LO: cfg_sync_word[31:0] <= write_data;
        SYNC_WORD_HI: cfg_sync_word[63:32] <= write_data;
        SYNC_MASK: cfg_sync_mask <= write_data;
        PRE_LENGTH: cfg_pre_length <= write_data[11:0];
        POST_LENGTH: cfg_post_length <= write_data[11:0];
        LOOP_GAINS: cfg_loop_gains <= write_data;
        COEF_LO: cfg_coef[31:0] <= write_data;
        COEF_HI: cfg_coef[63:32] <= write_data;
        default: begin
        end
      endcase
    end
  end

  // Hold sticky-bit clears until a transfer takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_request <= '0;
    end else begin
      clear_request <= (config_taken ? 3'b000 : clear_request) | (clear_write ? write_data[2:0] : 3'b000);
    end
  end

  // Select the read data
  always_comb begin
    case (read_address)
      CONTROL: read_data = {31'd0, cfg_enable};
      STATUS: read_data = {22'd0, status_flags[4:3], 5'd0, status_flags[2:0]};
      SHIFT: read_data = {28'd0, cfg_shift};
      THRESHOLD: read_data = cfg_threshold;
      SYNC_WORD_LO: read_data = cfg_sync_word[31:0];
      SYNC_WORD_HI: read_data = cfg_sync_word[63:32];
      SYNC_MASK: read_data = cfg_sync_mask;
      PRE_LENGTH: read_data = {20'd0, cfg_pre_length};
      POST_LENGTH: read_data = {20'd0, cfg_post_length};
      LOOP_GAINS: read_data = cfg_loop_gains;
      COEF_LO: read_data = cfg_coef[31:0];
      COEF_HI: read_data = cfg_coef[63:32];
      TRIGGER_COUNT: read_data = status_trigger_count;
      TRIGGER_INDEX: read_data = status_trigger_index;
      default: read_data = 32'd0;
    endcase
  end

endmodule
