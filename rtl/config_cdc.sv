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
  localparam int LOAD_SETTLE = 2;
  localparam int LOAD_OPEN = 7;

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
  logic main_seen;
  logic main_seen_sync;
  logic config_load;
  logic config_load_sync;
  logic main_ready;
  logic main_ready_sync;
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

  sync_cell u_main_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(main_ready),
    .q(main_ready_sync)
  );

  sync_cell u_main_seen_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(main_seen),
    .q(main_seen_sync)
  );

  sync_cell u_config_load_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_load),
    .q(config_load_sync)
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

  // Send the configuration image from the ring side. The handshake is idle
  // in SEND_IDLE, and in SEND_RELEASE once the acknowledge has fallen. No
  // image is taken while the main side is in reset, so that writes made
  // during a main reset wait for the load.
  send_state_t config_state;
  logic [2:0]  config_wait_count;
  logic        config_pending;
  logic        config_retake;
  logic        config_capture;
  logic        config_transfer_clk;
  logic [CONFIG_WIDTH-1:0] config_transfer;

  assign config_taken = ((config_state == SEND_IDLE) || (config_state == SEND_RELEASE)) && !config_acknowledge_sync
                        && main_ready_sync && (config_pending || load_request_sync);

  // Take the image again when the load request arrives one cycle after it
  assign config_retake = (config_state == SEND_ARM) && load_request_sync && !config_load;
  assign config_capture = config_taken || config_retake;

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
          if (!config_retake) begin
            config_request <= 1'b1;
            config_state <= SEND_REQUEST;
          end
        end
        SEND_REQUEST: begin
          if (config_acknowledge_sync) begin
            config_request <= 1'b0;
            config_state <= SEND_RELEASE;
          end
        end
        SEND_RELEASE: begin
          if (config_taken) begin
            config_state <= SEND_ARM;
          end else if (!config_acknowledge_sync) begin
            config_state <= SEND_IDLE;
          end
        end
        default: begin
          config_state <= SEND_IDLE;
        end
      endcase
    end
  end

  // Mark an image taken while the load request is seen, and tell the main
  // side whether its reset has been seen, so that it raises a new request
  // only once the ring side has seen both signals low. The mark changes one
  // cycle before the transfer's request rises and holds until the next image
  // is taken.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      main_seen <= 1'b0;
      config_load <= 1'b0;
    end else begin
      main_seen <= main_ready_sync || load_request_sync;
      if (config_capture) begin
        config_load <= load_request_sync;
      end
    end
  end

  // Hold the image from request to acknowledge. The register has no reset,
  // so that a ring reset never changes data that the main domain is copying.
  clock_gate u_config_transfer_gate (
    .clk(ring_clk),
    .enable(config_capture),
    .test_enable(scan_en),
    .gated_clk(config_transfer_clk)
  );

  always_ff @(posedge config_transfer_clk) begin
    config_transfer <= config_image;
  end

  // Copy the image on the synchronized request. After its reset the main
  // side raises the load request, and shows that it is ready, once the ring
  // side has seen its reset. It then acknowledges without
  // copying every transfer until it copies one that is marked and whose
  // request it first sees at least LOAD_OPEN cycles after raising its own. A
  // transfer in flight at the release, or one taken before the ring side saw
  // the reset, is first seen earlier, so its image is never copied.
  logic       config_request_new;
  logic       config_copy;
  logic       config_active_clk;
  logic [2:0] load_count;
  logic       load_open;

  assign config_request_new = config_request_sync && !config_acknowledge;
  assign load_open = load_request && (load_count == 3'(LOAD_OPEN));
  assign config_copy = config_request_new && (config_loaded || (load_open && config_load_sync));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_acknowledge <= 1'b0;
      config_loaded <= 1'b0;
      config_copied <= 1'b0;
      load_request <= 1'b0;
      load_count <= '0;
      main_ready <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
      config_copied <= config_copy;
      if (config_copy) begin
        config_loaded <= 1'b1;
        load_request <= 1'b0;
      end else if (!load_request && !config_loaded && (load_count == 3'(LOAD_SETTLE)) && !main_seen_sync) begin
        load_request <= 1'b1;
        load_count <= '0;
        main_ready <= 1'b1;
      end else if (!config_loaded && (load_count != 3'(load_request ? LOAD_OPEN : LOAD_SETTLE))) begin
        load_count <= load_count + 3'd1;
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

  // Copy the status image on the synchronized request. After its reset the
  // ring side acknowledges without copying a request that was already up at
  // the release: it copies only once it has seen the synchronized request
  // low, two cycles after the release, when the synchronizer holds the
  // request's present level.
  logic       status_copy_enable;
  logic       status_copy_clk;
  logic [1:0] status_settle;
  logic       status_fresh;

  assign status_copy_enable = status_request_sync && !status_acknowledge && status_fresh;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
      status_settle <= '0;
      status_fresh <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
      status_settle <= {status_settle[0], 1'b1};
      if (status_settle[1] && !status_request_sync) begin
        status_fresh <= 1'b1;
      end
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
