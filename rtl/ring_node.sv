// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic [5:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_strobe,
  output logic [5:0]  write_address,
  output logic [31:0] write_data
);

  localparam int FRAME_WORDS = 6;

  // Register the pins
  logic       word_valid;
  logic [7:0] word_data;
  logic       sampled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
      sampled <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
      word_data <= ring_in_data;
      sampled <= 1'b1;
    end
  end

  // Count the words of the current frame
  logic       synchronized;
  logic [2:0] word_position;
  logic       frame_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synchronized <= 1'b0;
      word_position <= '0;
    end else begin
      if (sampled && !word_valid) begin
        synchronized <= 1'b1;
      end
      if (!word_valid) begin
        word_position <= '0;
      end else if (word_position != 3'd7) begin
        word_position <= word_position + 3'd1;
      end
    end
  end

  // Decode the frame header
  logic       hop_zero;
  logic       target;
  logic       target_now;
  logic       write_command;
  logic [5:0] command_address;
  logic [31:0] read_snapshot;
  logic [1:0] byte_index;

  assign target_now = hop_zero && !word_data[7];
  assign read_address = word_data[5:0];
  assign byte_index = 2'(word_position - 3'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_zero <= 1'b0;
      target <= 1'b0;
      write_command <= 1'b0;
      command_address <= '0;
      read_snapshot <= '0;
      write_data <= '0;
    end else if (word_valid && synchronized) begin
      case (word_position)
        3'd0: begin
          hop_zero <= (word_data == 8'd0);
          target <= 1'b0;
        end
        3'd1: begin
          target <= target_now;
          write_command <= word_data[6];
          command_address <= word_data[5:0];
          read_snapshot <= read_data;
        end
        3'd2, 3'd3, 3'd4, 3'd5: begin
          write_data <= {write_data[23:0], word_data};
        end
        default: begin
        end
      endcase
    end
  end

  // Execute a write once six words are followed by an idle cycle
  assign frame_end = synchronized && !word_valid && (word_position == 3'(FRAME_WORDS));
  assign write_strobe = frame_end && target && write_command;
  assign write_address = command_address;

  // Forward the word two cycles after it arrived. A nonzero hop count is
  // decreased before the command word is seen, whatever its done bit.
  logic [7:0] forward_data;

  always_comb begin
    forward_data = word_data;
    case (word_position)
      3'd0: begin
        if (word_data != 8'd0) begin
          forward_data = word_data - 8'd1;
        end
      end
      3'd1: begin
        if (target_now) begin
          forward_data = word_data | 8'h80;
        end
      end
      3'd2, 3'd3, 3'd4, 3'd5: begin
        if (target && !write_command) begin
          forward_data = read_snapshot[8 * (3 - 32'(byte_index)) +: 8];
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= word_valid && synchronized;
      ring_out_data <= (word_valid && synchronized) ? forward_data : 8'd0;
    end
  end

endmodule
