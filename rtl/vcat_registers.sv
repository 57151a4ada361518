module vcat_registers
  import vcat_pkg::*;
(
  input  wire                    clk,
  input  wire                    rst_n,

  output reg                     ready,
  output reg                     clearing,
  output reg  [SLOT_BITS-1:0]    clear_row,

  input  wire                    access_start,
  input  wire [9:0]              access_address,
  input  wire                    access_write,
  input  wire [31:0]             access_write_data,
  output wire                    access_busy,
  output reg                     access_done,
  output reg  [31:0]             access_read_data,
  output reg                     access_error,

  output wire [GROUP_BITS-1:0]   sample_group,
  input  wire                    sample_enable,
  input  wire                    sample_active,
  input  wire                    sample_aligned,

  output wire                    update_valid,
  output wire [GROUP_BITS-1:0]   update_group,
  output wire                    update_enable,
  output wire                    update_disable,
  output wire                    update_config,
  output wire                    update_vc11,
  input  wire                    update_grant,

  input  wire                    scheduler_request,
  input  wire [GROUP_BITS-1:0]   scheduler_row,
  input  wire                    alarm_request,
  input  wire                    alarm_write,
  input  wire [GROUP_BITS-1:0]   alarm_row,
  input  wire [63:0]             alarm_write_data,
  input  wire [63:0]             alarm_write_mask,
  output wire                    alarm_grant,

  output wire                    context_enable,
  output wire                    context_write,
  output wire [GROUP_BITS-1:0]   context_address,
  output wire [63:0]             context_write_data,
  output wire [63:0]             context_write_mask,
  input  wire [63:0]             context_read_data,

  output reg  [3:0]              cfg_req,
  output reg                     cfg_write,
  output reg  [8:0]              cfg_addr,
  output reg  [31:0]             cfg_wdata,
  input  wire [3:0]              cfg_ack,
  input  wire [3:0][31:0]        cfg_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h5156_0002;
  localparam logic [1:0] WIDTH_CODE = (DESKEW_WIDTH == 64) ? 2'd2 : 2'd1;
  localparam logic [63:0] CONFIG_MASK = 64'h0000_0000_3FFF_FF7F;
  localparam logic [6:0] PARTITION_MEMBER = 7'd127;

  // the partitions clear 256 rows from the same reset, so READY after the
  // order table's 512 rows covers them too
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
      ready <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == {SLOT_BITS{1'b1}}) begin
        clearing <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // address decode, word index of the byte address
  wire [GROUP_BITS-1:0] group = access_address[5:0];
  wire is_id = (access_address == 10'd0);
  wire is_status = (access_address == 10'd1);
  wire is_interrupt = (access_address == 10'd2) || (access_address == 10'd3);
  wire is_select = (access_address == 10'd4);
  wire is_event = (access_address == 10'd6) || (access_address == 10'd7);
  wire is_member = (access_address[9:2] == 8'd2);
  wire is_partition = (access_address[9:2] == 8'd3);
  wire is_group_config = (access_address[9:6] == 4'd1);
  wire is_group_control = (access_address[9:6] == 4'd2);
  wire is_group_count = (access_address[9:6] == 4'd3);

  assign sample_group = group;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_MEMBER,
    ACCESS_CONTEXT,
    ACCESS_CONTEXT_DATA,
    ACCESS_UPDATE
  } access_state_t;

  access_state_t access_state;
  reg [6:0]      select_member;
  reg [1:0]      select_partition;
  reg [1:0]      target;
  reg            member_ack;
  reg [31:0]     member_read_data;

  wire context_request = (access_state == ACCESS_CONTEXT);
  wire apb_context_write = access_write && is_group_config;

  // group context port, in order of priority
  wire scheduler_grant = !clearing && scheduler_request;
  wire alarm_write_grant = !clearing && !scheduler_request && alarm_request && alarm_write;
  wire register_grant = !clearing && !scheduler_request && !(alarm_request && alarm_write) && context_request;
  wire alarm_read_grant = !clearing && !scheduler_request && !context_request && alarm_request && !alarm_write;

  assign alarm_grant = alarm_write_grant || alarm_read_grant;

  assign context_enable = (clearing && clear_row[8:6] == 3'd0) || scheduler_grant || alarm_grant || register_grant;
  assign context_write = clearing || alarm_write_grant || (register_grant && apb_context_write);
  assign context_address = clearing ? clear_row[5:0]
                         : scheduler_grant ? scheduler_row
                         : alarm_grant ? alarm_row
                         : group;
  assign context_write_data = clearing ? 64'd0
                            : alarm_write_grant ? alarm_write_data
                            : {32'd0, access_write_data} & CONFIG_MASK;
  assign context_write_mask = clearing ? {64{1'b1}}
                            : alarm_write_grant ? alarm_write_mask
                            : CONFIG_MASK;

  // group state writes
  wire control_enable = access_write_data[0] && !sample_enable;
  wire control_disable = !access_write_data[0] && sample_enable;

  assign update_valid = (access_state == ACCESS_UPDATE);
  assign update_group = group;
  assign update_enable = is_group_control && control_enable;
  assign update_disable = is_group_control && control_disable;
  assign update_config = is_group_config;
  assign update_vc11 = access_write_data[0];

  assign access_busy = (access_state != ACCESS_IDLE) || access_done;

  wire [31:0] control_read = {22'd0, sample_aligned, sample_active, 7'd0, sample_enable};
  wire [31:0] status_read = {26'd0, WIDTH_CODE, 3'd0, ready};
  wire [31:0] select_read = {22'd0, select_partition, 1'b0, select_member};

  // group events, set by each rise of a group's counts and cleared by
  // writing 1; a set in the cycle of the clearing write wins
  reg  [63:0] group_event;
  wire        count_rise = alarm_write_grant && (alarm_write_mask[32] || alarm_write_mask[48]);
  wire [63:0] event_set = count_rise ? (64'd1 << alarm_row) : 64'd0;
  wire        event_write = (access_state == ACCESS_IDLE) && access_start && access_write && is_event;
  wire [63:0] event_clear = !event_write ? 64'd0 : (access_address[0] ? {access_write_data, 32'd0} : {32'd0, access_write_data});
  wire [31:0] event_read = access_address[0] ? group_event[63:32] : group_event[31:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_event <= '0;
    end else begin
      group_event <= (group_event & ~event_clear) | event_set;
    end
  end

  // a set that meets a clearing write leaves its bit set; the bench run that
  // aims clears at write-backs names +event_meeting and fails without one
  bit [63:0] event_met = '0;
  int unsigned event_meetings = 0;

  always @(posedge clk) begin
    event_met <= rst_n ? (event_set & event_clear) : '0;
    if (rst_n && (event_set & event_clear) != 64'd0)
      event_meetings <= event_meetings + 1;
    if (rst_n && event_met != 64'd0)
      assert ((group_event & event_met) == event_met)
        else $error("a group event set in the cycle of its clearing write was lost");
  end

  final begin
    assert (!$test$plusargs("event_meeting") || event_meetings != 0)
      else $error("no clearing write met a group event set");
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
      access_read_data <= '0;
      access_error <= 1'b0;
      select_member <= '0;
      select_partition <= '0;
      target <= '0;
      cfg_req <= '0;
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      member_ack <= 1'b0;
      member_read_data <= '0;
    end else begin
      access_done <= 1'b0;
      cfg_req <= '0;
      member_ack <= cfg_ack[target];
      member_read_data <= cfg_rdata[target];

      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_read_data <= '0;
            access_error <= 1'b0;
            if (is_id || is_status || is_interrupt || is_select || is_event) begin
              access_done <= 1'b1;
              if (!access_write) begin
                access_read_data <= is_id ? DESIGN_ID : (is_status ? status_read : (is_select ? select_read : (is_event ? event_read : 32'd0)));
              end else if (is_select) begin
                select_member <= access_write_data[6:0];
                select_partition <= access_write_data[9:8];
              end
            end else if (is_member && access_write && access_address[1]) begin
              access_done <= 1'b1;
            end else if (is_member && select_member == PARTITION_MEMBER) begin
              // the window never reaches the partition's own register
              access_done <= 1'b1;
            end else if (is_member || is_partition) begin
              target <= is_member ? select_partition : access_address[1:0];
              cfg_req <= 4'b0001 << (is_member ? select_partition : access_address[1:0]);
              cfg_write <= access_write;
              cfg_addr <= is_member ? {select_member, access_address[1:0]} : {PARTITION_MEMBER, 2'd0};
              cfg_wdata <= access_write_data;
              access_state <= ACCESS_MEMBER;
            end else if (is_group_config && access_write && (sample_enable || sample_active)) begin
              access_done <= 1'b1;
              access_error <= 1'b1;
            end else if (is_group_config || (is_group_count && !access_write)) begin
              access_state <= ACCESS_CONTEXT;
            end else if (is_group_control && access_write && (control_enable || control_disable)) begin
              access_state <= ACCESS_UPDATE;
            end else if (is_group_control || is_group_count) begin
              access_done <= 1'b1;
              if (!access_write && is_group_control) begin
                access_read_data <= control_read;
              end
            end else begin
              access_done <= 1'b1;
              access_error <= 1'b1;
            end
          end
        end

        ACCESS_MEMBER: begin
          if (member_ack) begin
            access_done <= 1'b1;
            access_read_data <= cfg_write ? 32'd0 : member_read_data;
            access_error <= cfg_write && member_read_data[0];
            access_state <= ACCESS_IDLE;
          end
        end

        ACCESS_CONTEXT: begin
          if (register_grant) begin
            access_state <= apb_context_write ? ACCESS_UPDATE : ACCESS_CONTEXT_DATA;
          end
        end

        ACCESS_CONTEXT_DATA: begin
          access_done <= 1'b1;
          access_read_data <= is_group_config ? context_read_data[31:0] & CONFIG_MASK[31:0] : context_read_data[63:32];
          access_state <= ACCESS_IDLE;
        end

        default: begin
          if (update_grant) begin
            access_done <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
