// Configuration and status transfer

module config_cdc #(
  parameter int CONFIG_WIDTH = 256,
  parameter int STATUS_WIDTH = 69
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [CONFIG_WIDTH-1:0] config_image,
  input  logic                    config_changed,
  output logic                    config_taken,
  output logic [STATUS_WIDTH-1:0] status_copy,

  output logic [CONFIG_WIDTH-1:0] config_active,
  output logic                    config_loaded,
  output logic                    config_copied,
  input  logic [STATUS_WIDTH-1:0] status_image
);

  localparam int RING_WAIT = 4;
  localparam int MAIN_WAIT = 36;

  typedef enum logic [2:0] {
    SEND_WAIT,
    SEND_IDLE,
    SEND_ARM,
    SEND_REQUEST,
    SEND_RELEASE
  } send_state_t;

  // Synchronize the handshakes
  logic config_request;
  logic config_request_sync;
  logic config_acknowledge;
  logic config_acknowledge_sync;
  logic load_request;
  logic load_request_sync;
  logic status_request;
  logic status_request_sync;
  logic status_acknowledge;
  logic status_acknowledge_sync;

  sync_cell u_config_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  sync_cell u_config_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(config_acknowledge),
    .q(config_acknowledge_sync)
  );

  sync_cell u_load_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(load_request),
    .q(load_request_sync)
  );

  sync_cell u_status_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  sync_cell u_status_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_acknowledge),
    .q(status_acknowledge_sync)
  );

  // Send the configuration image from the ring side
  send_state_t config_state;
  logic [2:0]  config_wait_count;
  logic        config_pending;
  logic        config_transfer_clk;
  logic [CONFIG_WIDTH-1:0] config_transfer;

  assign config_taken = (config_state == SEND_IDLE) && !config_acknowledge_sync && (config_pending || load_request_sync);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_state <= SEND_WAIT;
      config_wait_count <= '0;
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      config_pending <= (config_pending && !config_taken) || config_changed;
      case (config_state)
        SEND_WAIT: begin
          config_wait_count <= config_wait_count + 3'd1;
          if (config_wait_count == 3'(RING_WAIT - 1)) begin
            config_state <= SEND_IDLE;
          end
        end
        SEND_IDLE: begin
          if (config_taken) begin
            config_state <= SEND_ARM;
          end
        end
        SEND_ARM: begin
          config_request <= 1'b1;
          config_state <= SEND_REQUEST;
        end
        SEND_REQUEST: begin
          if (config_acknowledge_sync) begin
            config_request <= 1'b0;
            config_state <= SEND_RELEASE;
          end
        end
        SEND_RELEASE: begin
          if (!config_acknowledge_sync) begin
            config_state <= SEND_IDLE;
          end
        end
        default: begin
          config_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Hold the image from request to acknowledge. The register has no reset,
  // so that a ring reset never changes data that the main domain is copying.
  clock_gate u_config_transfer_gate (
    .clk(ring_clk),
    .enable(config_taken),
    .test_enable(scan_en),
    .gated_clk(config_transfer_clk)
  );

  always_ff @(posedge config_transfer_clk) begin
    config_transfer <= config_image;
  end

  // Copy the image on the synchronized request
  logic config_copy;
  logic config_active_clk;

  assign config_copy = config_request_sync && !config_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_loaded <= 1'b0;
      config_copied <= 1'b0;
      load_request <= 1'b1;
    end else begin
      config_acknowledge <= config_request_sync;
      config_copied <= config_copy;
      if (config_copy) begin
        config_loaded <= 1'b1;
        load_request <= 1'b0;
      end
    end
  end

  clock_gate u_config_active_gate (
    .clk(clk),
    .enable(config_copy),
    .test_enable(scan_en),
    .gated_clk(config_active_clk)
  );

  always_ff @(posedge config_active_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_active <= '0;
    end else begin
      config_active <= config_transfer;
    end
  end

  // Send the status image repeatedly
  send_state_t status_state;
  logic [5:0]  status_wait_count;
  logic        status_load;
  logic        status_transfer_clk;
  logic [STATUS_WIDTH-1:0] status_transfer;

  assign status_load = (status_state == SEND_IDLE) && !status_acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_state <= SEND_WAIT;
      status_wait_count <= '0;
      status_request <= 1'b0;
    end else begin
      case (status_state)
        SEND_WAIT: begin
          status_wait_count <= status_wait_count + 6'd1;
          if (status_wait_count == 6'(MAIN_WAIT - 1)) begin
            status_state <= SEND_IDLE;
          end
        end
        SEND_IDLE: begin
          if (status_load) begin
            status_state <= SEND_ARM;
          end
        end
        SEND_ARM: begin
          status_request <= 1'b1;
          status_state <= SEND_REQUEST;
        end
        SEND_REQUEST: begin
          if (status_acknowledge_sync) begin
            status_request <= 1'b0;
            status_state <= SEND_RELEASE;
          end
        end
        SEND_RELEASE: begin
          if (!status_acknowledge_sync) begin
            status_state <= SEND_IDLE;
          end
        end
        default: begin
          status_state <= SEND_IDLE;
        end
      endcase
    end
  end

  clock_gate u_status_transfer_gate (
    .clk(clk),
    .enable(status_load),
    .test_enable(scan_en),
    .gated_clk(status_transfer_clk)
  );

  always_ff @(posedge status_transfer_clk) begin
    status_transfer <= status_image;
  end

  // Copy the status image on the synchronized request
  logic status_copy_enable;
  logic status_copy_clk;

  assign status_copy_enable = status_request_sync && !status_acknowledge;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  clock_gate u_status_copy_gate (
    .clk(ring_clk),
    .enable(status_copy_enable),
    .test_enable(scan_en),
    .gated_clk(status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_transfer;
    end
  end

endmodule
