// Capture buffer

module capture_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_commit,
  input  logic [3:0]  write_bank,
  input  logic [7:0]  write_word,
  input  logic [31:0] write_data,

  input  logic        read_issue,
  input  logic [3:0]  read_bank,
  input  logic [7:0]  read_word,
  input  logic        read_user,
  input  logic        read_last,

  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_user,
  output logic        beat_last
);

  localparam int BANKS = 12;
  localparam int BAND_BANKS = 6;

  // Select the bank to write. Each bank registers its own write port beside
  // its macro, so that no register drives the write bus of all twelve banks
  // across the die. A bank's write port registers load in every cycle of its
  // turn, which depends only on the write pointer's port copy, and the write
  // itself follows the commit one cycle later.
  logic [BANKS-1:0] write_turn;
  logic [BANKS-1:0] write_select;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_turn[bank] = (write_bank == 4'(bank));
      write_select[bank] = write_commit && write_turn[bank];
    end
  end

  // Register read requests at the macros
  logic [BANKS-1:0] read_enable_q;
  logic [7:0]       read_address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_enable_q[bank] <= read_issue && (read_bank == 4'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_address_q <= read_word;
    end
  end

  // Memory banks
  logic [BANKS-1:0][31:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_2p_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write_turn(write_turn[bank]),
      .write_select(write_select[bank]),
      .write_address(write_word),
      .write_data(write_data),
      .read_enable(read_enable_q[bank]),
      .read_address(read_address_q),
      .read_data(bank_data[bank])
    );
  end

  // Check that no bank is read in two consecutive cycles
  logic [BANKS-1:0] previous_read_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_read_enable <= '0;
    end else begin
      previous_read_enable <= read_enable_q;
      assert ((read_enable_q & previous_read_enable) == '0);
    end
  end

  // Track each read through the macro access
  logic       request_valid;
  logic [3:0] request_bank;
  logic       request_user;
  logic       request_last;
  logic       access_valid;
  logic       access_band;
  logic [2:0] access_select;
  logic       access_user;
  logic       access_last;
  logic       settle_valid;
  logic       settle_band;
  logic [2:0] settle_select;
  logic       settle_user;
  logic       settle_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_bank <= '0;
      request_user <= 1'b0;
      request_last <= 1'b0;
      access_valid <= 1'b0;
      access_band <= 1'b0;
      access_select <= '0;
      access_user <= 1'b0;
      access_last <= 1'b0;
      settle_valid <= 1'b0;
      settle_band <= 1'b0;
      settle_select <= '0;
      settle_user <= 1'b0;
      settle_last <= 1'b0;
    end else begin
      request_valid <= read_issue;
      request_bank <= read_bank;
      request_user <= read_user;
      request_last <= read_last;

      access_valid <= request_valid;
      access_band <= request_bank >= 4'(BAND_BANKS);
      access_select <= (request_bank >= 4'(BAND_BANKS)) ? 3'(request_bank - 4'(BAND_BANKS)) : request_bank[2:0];
      access_user <= request_user;
      access_last <= request_last;

      settle_valid <= access_valid;
      settle_band <= access_band;
      settle_select <= access_select;
      settle_user <= access_user;
      settle_last <= access_last;
    end
  end

  // Capture B_DOUT two cycles after the macro read, one register per band.
  // The path from B_CLK is a multicycle path of 2, which holds because no
  // bank is read in two consecutive cycles and B_DOUT holds between reads.
  logic [1:0][31:0] band_data;
  logic [1:0][31:0] read_register;
  logic [1:0]       band_clk;

  for (genvar band = 0; band < 2; band++) begin : g_band
    always_comb begin
      band_data[band] = bank_data[band * BAND_BANKS];
      for (int index = 1; index < BAND_BANKS; index++) begin
        if (settle_select == 3'(index)) begin
          band_data[band] = bank_data[band * BAND_BANKS + index];
        end
      end
    end

    clock_gate u_read_gate (
      .clk(clk),
      .enable(settle_valid && (settle_band == 1'(band))),
      .test_enable(scan_en),
      .gated_clk(band_clk[band])
    );

    always_ff @(posedge band_clk[band]) begin
      read_register[band] <= band_data[band];
    end
  end

  logic read_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_user <= 1'b0;
      beat_last <= 1'b0;
      read_band <= 1'b0;
    end else begin
      beat_valid <= settle_valid;
      beat_user <= settle_user;
      beat_last <= settle_last;
      read_band <= settle_band;
    end
  end

  // Select the band for the skid buffer
  assign beat_data = read_band ? read_register[1] : read_register[0];

endmodule
