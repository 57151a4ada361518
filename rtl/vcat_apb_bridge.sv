module vcat_apb_bridge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // from the pclk side, held while the request is high
  input  wire        request,
  input  wire [9:0]  request_address,
  input  wire        request_write,
  input  wire [31:0] request_write_data,

  // to the pclk side, held until the request falls
  output reg         ack,
  output reg  [31:0] ack_read_data,
  output reg         ack_error,

  input  wire        ready,
  output reg         access_start,
  output reg  [9:0]  access_address,
  output reg         access_write,
  output reg  [31:0] access_write_data,
  input  wire        access_busy,
  input  wire        access_done,
  input  wire [31:0] access_read_data,
  input  wire        access_error,

  input  wire [5:0]  event_pulse,
  output reg  [5:0]  event_request,
  input  wire [5:0]  event_ack
);

  // register access handshake
  wire request_sync;

  vcat_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_BUSY,
    BRIDGE_ACKED
  } bridge_state_t;

  bridge_state_t bridge_state;

  wire capture = (bridge_state == BRIDGE_IDLE) && request_sync && !ack;
  wire capture_clk;

  vcat_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    access_address <= request_address;
    access_write <= request_write;
    access_write_data <= request_write_data;
  end

  // an access still running from before a pclk reset ends without an
  // acknowledge, and a clk reset before the acknowledge ends it with an error
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_state <= BRIDGE_IDLE;
      access_start <= 1'b0;
      ack <= 1'b0;
      ack_read_data <= '0;
      ack_error <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (capture && !ready) begin
            ack <= 1'b1;
            ack_read_data <= '0;
            ack_error <= 1'b1;
            bridge_state <= BRIDGE_ACKED;
          end else if (capture && !access_busy) begin
            access_start <= 1'b1;
            bridge_state <= BRIDGE_BUSY;
          end
        end

        BRIDGE_BUSY: begin
          if (access_done) begin
            ack <= 1'b1;
            ack_read_data <= access_read_data;
            ack_error <= access_error;
            bridge_state <= BRIDGE_ACKED;
          end else if (!ready) begin
            ack <= 1'b1;
            ack_read_data <= '0;
            ack_error <= 1'b1;
            bridge_state <= BRIDGE_ACKED;
          end
        end

        default: begin
          if (!request_sync) begin
            ack <= 1'b0;
            bridge_state <= BRIDGE_IDLE;
          end
        end
      endcase
    end
  end

  // interrupt events, four-phase per bit, merged while one is in flight
  wire [5:0] event_ack_sync;
  reg  [5:0] event_pending;

  for (genvar b = 0; b < 6; b++) begin : g_event
    vcat_sync u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (event_ack[b]),
      .q     (event_ack_sync[b])
    );
  end

  wire [5:0] launch = event_pending & ~event_request & ~event_ack_sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
      event_request <= '0;
    end else begin
      event_pending <= (event_pending & ~launch) | event_pulse;
      event_request <= (event_request & ~event_ack_sync) | launch;
    end
  end

endmodule
