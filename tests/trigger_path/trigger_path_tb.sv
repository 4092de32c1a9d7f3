// Trigger path unit testbench

`timescale 1ns / 1ps

module trigger_path_tb;

  parameter int TAPS = 11;
  localparam int MAX_SAMPLES = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_iq_tvalid = 1'b0;
  logic [31:0] s_iq_tdata = '0;
  logic [3:0]  cfg_shift;
  logic [63:0] cfg_coef;
  logic [63:0] cfg_sync_word;
  logic [31:0] cfg_sync_mask;
  logic [31:0] cfg_threshold;
  logic [7:0]  cfg_timing_kp;
  logic [7:0]  cfg_timing_ki;
  logic [7:0]  cfg_carrier_kp;
  logic [7:0]  cfg_carrier_ki;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        trig_event;

  logic [31:0] samples [MAX_SAMPLES];
  logic [31:0] config_words [4096];
  string       samples_file;
  string       config_file;
  int          count;
  int          gap_percent = 0;
  int          reset_at = -1;
  int          seed = 1;
  int          advances = 0;
  int          events = 0;
  int          next_sample = 0;
  int          pass_number = 0;
  bit          finished = 1'b0;

  trigger_path #(
    .TAPS(TAPS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .s_iq_tvalid(s_iq_tvalid),
    .s_iq_tdata(s_iq_tdata),
    .cfg_shift(cfg_shift),
    .cfg_coef(cfg_coef),
    .cfg_sync_word(cfg_sync_word),
    .cfg_sync_mask(cfg_sync_mask),
    .cfg_threshold(cfg_threshold),
    .cfg_timing_kp(cfg_timing_kp),
    .cfg_timing_ki(cfg_timing_ki),
    .cfg_carrier_kp(cfg_carrier_kp),
    .cfg_carrier_ki(cfg_carrier_ki),
    .sample_valid(sample_valid),
    .sample_data(sample_data),
    .trig_event(trig_event)
  );

  always #3.571 clk = ~clk;

  // Load the case
  initial begin
    if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("config=%s", config_file)) begin
      $display("TB ERROR: +samples= and +config= are required");
      $fatal(1);
    end
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < 4096; k++) begin
      config_words[k] = 'x;
    end
    $readmemh(config_file, config_words);
    $readmemh(samples_file, samples);
    count = int'(config_words[0]);
    if (config_words[1] != TAPS) begin
      $display("TB ERROR: case is for TAPS %0d, bench has %0d", config_words[1], TAPS);
      $fatal(1);
    end
    cfg_shift = config_words[2][3:0];
    cfg_coef = {config_words[4], config_words[3]};
    cfg_sync_word = {config_words[6], config_words[5]};
    cfg_sync_mask = config_words[7];
    cfg_threshold = config_words[8];
    {cfg_carrier_ki, cfg_carrier_kp, cfg_timing_ki, cfg_timing_kp} = config_words[9];
    $display("TB case %s: %0d samples, gap %0d%%, reset at %0d", samples_file, count, gap_percent, reset_at);
  end

  // Drive the stream with random gaps, and restart it after a reset in mid-stream
  initial begin
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    forever begin
      @(negedge clk);
      if (pass_number == 0 && reset_at >= 0 && next_sample == reset_at) begin
        s_iq_tvalid = 1'b0;
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        next_sample = 0;
        pass_number = 1;
        $display("RESET");
      end else if (next_sample >= count) begin
        s_iq_tvalid = 1'b0;
        repeat (4) @(negedge clk);
        finished = 1'b1;
      end else if (($urandom % 100) < gap_percent) begin
        s_iq_tvalid = 1'b0;
        s_iq_tdata = $urandom;
      end else begin
        s_iq_tvalid = 1'b1;
        s_iq_tdata = samples[next_sample];
        next_sample++;
      end
    end
  end

  // Report every advance
  always @(negedge clk) begin
    if (!rst_n) begin
      advances = 0;
    end else if (sample_valid) begin
      if (sample_data !== samples[advances]) begin
        $display("TB ERROR: sample %0d is %08x on sample_data", advances, sample_data);
      end
      $display("T %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", advances,
               dut.filter_i, dut.filter_q, dut.mu, dut.y_strobe, dut.y_i, dut.y_q,
               dut.z_strobe, dut.z_i, dut.z_q, dut.u_correlator.power_strobe, dut.u_correlator.power);
      if (trig_event) begin
        $display("EVENT %0d", advances);
        events++;
      end
      advances++;
    end else if (trig_event) begin
      $display("TB ERROR: trig_event without sample_valid after %0d advances", advances);
    end
  end

  initial begin
    wait (finished);
    $display("DONE %0d advances, %0d events", advances, events);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("TB ERROR: watchdog");
    $fatal(1);
  end

endmodule
