// Capture controller

module capture_ctrl #(
  parameter int PATH_LATENCY = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sample_valid,
  input  logic        trig_event,

  input  logic        cfg_enable,
  input  logic        cfg_loaded,
  input  logic [11:0] cfg_pre_length,
  input  logic [11:0] cfg_post_length,

  output logic        write_commit,
  output logic [3:0]  write_bank,
  output logic [7:0]  write_word,

  output logic        read_issue,
  output logic [3:0]  read_bank,
  output logic [7:0]  read_word,
  output logic        read_user,
  output logic        read_last,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic        beat_user,
  input  logic        beat_last,

  output logic        m_cap_tvalid,
  output logic [31:0] m_cap_tdata,
  output logic        m_cap_tuser,
  output logic        m_cap_tlast,
  input  logic        m_cap_tready,

  output logic        trig_pulse,
  output logic [31:0] trig_index,

  output logic        busy,
  output logic [31:0] trigger_count,
  output logic        writer_held_event,
  output logic        trigger_dropped_event,
  output logic        qualified_trigger,
  output logic        record_filling
);

  localparam int POSITIONS = 3072;
  localparam int SUM_MAX = 3040;
  localparam int PRE_MAX = SUM_MAX - PATH_LATENCY;
  localparam int SKID_DEPTH = 6;
  localparam int LAST_BANK = 11;

  localparam logic [11:0] PRE_MAX_VALUE = 12'(PRE_MAX);
  localparam logic [11:0] SUM_MAX_VALUE = 12'(SUM_MAX);
  localparam logic [11:0] LATENCY_VALUE = 12'(PATH_LATENCY);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    READ,
    FLUSH
  } record_state_t;

  record_state_t state;

  // Derive the record limits from the active configuration
  logic        enable_stage1;
  logic [11:0] pre_stage1;
  logic [11:0] post_stage1;
  logic        enable_stage2;
  logic [11:0] pre_stage2;
  logic [11:0] post_stage2;
  logic [11:0] span_stage2;
  logic        enable_stage3;
  logic [11:0] pre_stage3;
  logic [11:0] span_stage3;
  logic [11:0] last_stage3;
  logic [12:0] fill_stage3;
  logic [7:0]  quotient_stage3;
  logic        derived_enable;
  logic [11:0] derived_pre;
  logic [11:0] derived_span;
  logic [11:0] derived_last;
  logic [12:0] derived_fill;
  logic [3:0]  derived_offset_bank;
  logic [7:0]  derived_offset_word;

  logic [11:0] post_room;
  logic [19:0] span_product;
  logic [9:0]  span_remainder;

  assign post_room = SUM_MAX_VALUE - pre_stage1;

  // Split the start offset into banks and words. Below 4096, x div 12 equals
  // ((x div 4) * 683) div 2048, which avoids a divider.
  assign span_product = 20'(span_stage2[11:2]) * 20'd683;
  assign span_remainder = span_stage3[11:2] - 10'(quotient_stage3) - 10'({quotient_stage3, 1'b0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_stage1 <= 1'b0;
      pre_stage1 <= '0;
      post_stage1 <= '0;
      enable_stage2 <= 1'b0;
      pre_stage2 <= '0;
      post_stage2 <= '0;
      span_stage2 <= '0;
      enable_stage3 <= 1'b0;
      pre_stage3 <= '0;
      span_stage3 <= '0;
      last_stage3 <= '0;
      fill_stage3 <= '0;
      quotient_stage3 <= '0;
      derived_enable <= 1'b0;
      derived_pre <= '0;
      derived_span <= '0;
      derived_last <= '0;
      derived_fill <= '0;
      derived_offset_bank <= '0;
      derived_offset_word <= '0;
    end else begin
      enable_stage1 <= cfg_enable && cfg_loaded;
      pre_stage1 <= (cfg_pre_length > PRE_MAX_VALUE) ? PRE_MAX_VALUE : cfg_pre_length;
      post_stage1 <= cfg_post_length;

      enable_stage2 <= enable_stage1;
      pre_stage2 <= pre_stage1;
      post_stage2 <= (post_stage1 > post_room) ? post_room : post_stage1;
      span_stage2 <= pre_stage1 + LATENCY_VALUE;

      enable_stage3 <= enable_stage2;
      pre_stage3 <= pre_stage2;
      span_stage3 <= span_stage2;
      last_stage3 <= pre_stage2 + post_stage2;
      fill_stage3 <= {1'b0, post_stage2} - {1'b0, LATENCY_VALUE};
      quotient_stage3 <= span_product[18:11];

      derived_enable <= enable_stage3;
      derived_pre <= pre_stage3;
      derived_span <= span_stage3;
      derived_last <= last_stage3;
      derived_fill <= fill_stage3;
      derived_offset_bank <= {span_remainder[1:0], span_stage3[1:0]};
      derived_offset_word <= quotient_stage3;
    end
  end

  // Advance the write pointer and count stored samples. The outputs
  // write_bank and write_word are a second register of the pointer that
  // drives only the banks' write ports, so that the write port broadcast
  // across the die is not on the paths of the pointer comparison.
  logic        record_unread;
  logic        hold;
  logic [3:0]  pointer_bank;
  logic [7:0]  pointer_word;
  logic [11:0] stored_count;
  logic [31:0] trailing_index;

  assign record_unread = (state == FILL) || (state == READ);
  assign hold = record_unread && (pointer_bank == read_bank) && (pointer_word == read_word);
  assign write_commit = sample_valid && !hold;
  assign writer_held_event = sample_valid && hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_bank <= '0;
      pointer_word <= '0;
      stored_count <= '0;
      trailing_index <= 32'(-PATH_LATENCY);
    end else begin
      if (write_commit) begin
        if (pointer_bank == 4'(LAST_BANK)) begin
          pointer_bank <= '0;
          pointer_word <= pointer_word + 8'd1;
        end else begin
          pointer_bank <= pointer_bank + 4'd1;
        end
      end

      if (writer_held_event) begin
        stored_count <= '0;
      end else if (write_commit && (stored_count != 12'(POSITIONS))) begin
        stored_count <= stored_count + 12'd1;
      end

      if (sample_valid) begin
        trailing_index <= trailing_index + 32'd1;
      end
    end
  end

  // The write port copy of the pointer, kept apart from it in synthesis
  (* keep *) logic [3:0] port_bank;
  (* keep *) logic [7:0] port_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bank <= '0;
      port_word <= '0;
    end else begin
      if (write_commit) begin
        if (port_bank == 4'(LAST_BANK)) begin
          port_bank <= '0;
          port_word <= port_word + 8'd1;
        end else begin
          port_bank <= port_bank + 4'd1;
        end
      end
    end
  end

  assign write_bank = port_bank;
  assign write_word = port_word;

  // Qualify the trigger event against the stored history
  logic        qualify;
  logic        qualified_q;
  logic [31:0] qualified_index;
  logic [3:0]  qualified_bank;
  logic [7:0]  qualified_word;
  logic [11:0] qualified_pre;
  logic [11:0] qualified_last;
  logic [12:0] qualified_fill;
  logic [4:0]  start_bank_difference;
  logic        start_borrow;

  assign qualify = trig_event && derived_enable && write_commit && (stored_count >= derived_span);
  assign start_bank_difference = {1'b0, pointer_bank} - {1'b0, derived_offset_bank};
  assign start_borrow = start_bank_difference[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qualified_q <= 1'b0;
    end else begin
      qualified_q <= qualify;
    end
  end

  always_ff @(posedge clk) begin
    if (qualify) begin
      qualified_index <= trailing_index;
      qualified_bank <= start_borrow ? (start_bank_difference[3:0] + 4'd12) : start_bank_difference[3:0];
      qualified_word <= pointer_word - derived_offset_word - 8'(start_borrow);
      qualified_pre <= derived_pre;
      qualified_last <= derived_last;
      qualified_fill <= derived_fill;
    end
  end

  assign qualified_trigger = qualified_q;

  // Register the last output edge
  logic tready_q;
  logic output_last_q;
  logic last_taken;
  logic accept;

  assign last_taken = tready_q && output_last_q;
  assign accept = qualified_q && (!busy || last_taken);
  assign trigger_dropped_event = qualified_q && !accept;

  // Accept the trigger
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_pulse <= 1'b0;
      trig_index <= '0;
      trigger_count <= '0;
    end else begin
      trig_pulse <= accept;
      if (accept) begin
        trig_index <= qualified_index;
        trigger_count <= trigger_count + 32'd1;
      end
    end
  end

  // Sequence the record
  logic [11:0] record_pre;
  logic [11:0] record_last;
  logic [12:0] record_fill;
  logic [11:0] issue_count;
  logic        fill_done;
  logic        first_read;
  logic        previous_issue;
  logic [3:0]  previous_bank;
  logic        bank_conflict;
  logic        took;
  logic [2:0]  credit_count;
  logic        credit_available;

  assign busy = (state != IDLE);
  assign fill_done = record_fill[12] || (record_fill == '0);
  assign record_filling = (state == FILL) && !fill_done;

  // Wait one cycle where a record starts on the bank read last
  assign bank_conflict = first_read && previous_issue && (previous_bank == read_bank);
  assign credit_available = (credit_count < 3'(SKID_DEPTH)) || took;
  assign read_issue = (state == READ) && credit_available && !bank_conflict;
  assign read_user = (issue_count == record_pre);
  assign read_last = (issue_count == record_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_bank <= '0;
      read_word <= '0;
      record_pre <= '0;
      record_last <= '0;
      record_fill <= '0;
      issue_count <= '0;
      first_read <= 1'b0;
      previous_issue <= 1'b0;
      previous_bank <= '0;
      credit_count <= '0;
    end else begin
      previous_issue <= read_issue;
      previous_bank <= read_bank;
      credit_count <= credit_count + 3'(read_issue) - 3'(took);

      if (accept) begin
        state <= FILL;
        read_bank <= qualified_bank;
        read_word <= qualified_word;
        record_pre <= qualified_pre;
        record_last <= qualified_last;
        record_fill <= qualified_fill - 13'(write_commit);
        issue_count <= '0;
        first_read <= 1'b1;
      end else begin
        case (state)
          FILL: begin
            if (fill_done) begin
              state <= READ;
            end else if (write_commit) begin
              record_fill <= record_fill - 13'd1;
            end
          end
          READ: begin
            if (read_issue) begin
              first_read <= 1'b0;
              issue_count <= issue_count + 12'd1;
              if (read_bank == 4'(LAST_BANK)) begin
                read_bank <= '0;
                read_word <= read_word + 8'd1;
              end else begin
                read_bank <= read_bank + 4'd1;
              end
              if (read_last) begin
                state <= FLUSH;
              end
            end
          end
          FLUSH: begin
            if (last_taken) begin
              state <= IDLE;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // Buffer the beats in flight. The buffer learns of a taken beat one cycle
  // late, from the registered m_cap_tready, and reads are issued by credits.
  logic [SKID_DEPTH-1:0][33:0] skid_entry;
  logic [2:0]  skid_write_pointer;
  logic [2:0]  skid_read_pointer;
  logic [2:0]  skid_count;
  logic [2:0]  next_read_pointer;
  logic [2:0]  next_count;
  logic        next_available;
  logic [33:0] next_entry;
  logic        offered_q;
  logic        output_empty_q;

  assign took = offered_q && (output_empty_q || tready_q);
  assign next_read_pointer = !took ? skid_read_pointer : (skid_read_pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_read_pointer + 3'd1;
  assign next_count = skid_count - 3'(took);
  assign next_available = (next_count != '0);
  assign next_entry = skid_entry[next_read_pointer];

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid_entry[skid_write_pointer] <= {beat_user, beat_last, beat_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_pointer <= '0;
      skid_read_pointer <= '0;
      skid_count <= '0;
      offered_q <= 1'b0;
      output_empty_q <= 1'b1;
      tready_q <= 1'b0;
      output_last_q <= 1'b0;
    end else begin
      if (beat_valid) begin
        skid_write_pointer <= (skid_write_pointer == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_write_pointer + 3'd1;
      end
      skid_read_pointer <= next_read_pointer;
      skid_count <= next_count + 3'(beat_valid);
      offered_q <= next_available;
      output_empty_q <= !m_cap_tvalid;
      tready_q <= m_cap_tready;
      output_last_q <= m_cap_tvalid && m_cap_tlast;
    end
  end

  // Hold the output registers on m_cap_tready directly, because AXI4-Stream
  // needs the beat held in the same cycle. This is the one port input that
  // reaches logic beyond its own register.
  logic output_load;

  assign output_load = !m_cap_tvalid || m_cap_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_cap_tvalid <= 1'b0;
      m_cap_tuser <= 1'b0;
      m_cap_tlast <= 1'b0;
      m_cap_tdata <= '0;
    end else if (output_load) begin
      m_cap_tvalid <= next_available;
      m_cap_tuser <= next_available && next_entry[33];
      m_cap_tlast <= next_available && next_entry[32];
      if (next_available) begin
        m_cap_tdata <= next_entry[31:0];
      end
    end
  end

endmodule
