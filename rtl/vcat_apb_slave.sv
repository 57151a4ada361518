module vcat_apb_slave (
  input  wire        pclk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [11:2] paddr,
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output reg  [31:0] prdata,
  output reg         pready,
  output reg         pslverr,
  output wire        irq,

  output reg         request,
  output reg  [9:0]  request_address,
  output reg         request_write,
  output reg  [31:0] request_write_data,
  input  wire        ack,
  input  wire [31:0] ack_read_data,
  input  wire        ack_error,

  input  wire [5:0]  event_request,
  output reg  [5:0]  event_ack
);

  wire ack_sync;

  vcat_sync u_ack_sync (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_WAIT,
    SLAVE_REQUEST,
    SLAVE_RESPOND
  } slave_state_t;

  slave_state_t slave_state;

  // access held for the clk side
  wire capture = (slave_state == SLAVE_IDLE) && psel && penable;
  wire capture_clk;

  vcat_clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    request_address <= paddr;
    request_write <= pwrite;
    request_write_data <= pwdata;
  end

  // interrupt registers
  reg  [5:0] interrupt_status;
  reg  [5:0] interrupt_enable;
  wire [5:0] event_sync;

  for (genvar b = 0; b < 6; b++) begin : g_event
    vcat_sync u_request_sync (
      .clk   (pclk),
      .rst_n (rst_n),
      .d     (event_request[b]),
      .q     (event_sync[b])
    );
  end

  wire [5:0] event_rise = event_sync & ~event_ack;

  wire finish = (slave_state == SLAVE_REQUEST) && ack_sync;
  wire local_access = finish && !ack_error;
  wire status_access = local_access && (request_address == 10'd2);
  wire enable_access = local_access && (request_address == 10'd3);

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      event_ack <= '0;
      interrupt_status <= '0;
      interrupt_enable <= '0;
    end else begin
      event_ack <= event_sync;
      interrupt_status <= (interrupt_status & ~((status_access && request_write) ? request_write_data[5:0] : 6'd0)) | event_rise;
      if (enable_access && request_write) begin
        interrupt_enable <= request_write_data[5:0];
      end
    end
  end

  assign irq = |(interrupt_status & interrupt_enable);

  // a request waits until the previous acknowledge is seen low
  wire [31:0] read_data = status_access ? {26'd0, interrupt_status}
                        : enable_access ? {26'd0, interrupt_enable}
                        : ack_read_data;

  always @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      slave_state <= SLAVE_IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      case (slave_state)
        SLAVE_IDLE: begin
          if (capture) begin
            request <= !ack_sync;
            slave_state <= ack_sync ? SLAVE_WAIT : SLAVE_REQUEST;
          end
        end

        SLAVE_WAIT: begin
          if (!ack_sync) begin
            request <= 1'b1;
            slave_state <= SLAVE_REQUEST;
          end
        end

        SLAVE_REQUEST: begin
          if (ack_sync) begin
            request <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_error;
            slave_state <= SLAVE_RESPOND;
          end
        end

        default: begin
          slave_state <= SLAVE_IDLE;
        end
      endcase
    end
  end

  wire respond_clk;

  vcat_clock_gate u_respond_gate (
    .clk         (pclk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (respond_clk)
  );

  always @(posedge respond_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= '0;
    end else begin
      prdata <= (ack_error || request_write) ? 32'd0 : read_data;
    end
  end

endmodule
