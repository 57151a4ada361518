module vcat_member_access
  import vcat_pkg::*;
  import vcat_member_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   ready,
  input  logic                   provision_slot,
  input  logic                   context_slot,
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [8:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_ack,
  input  provision_t             provision,
  input  logic                   in_frame,
  input  logic                   mf_lock,
  input  logic [2:0]             label,
  input  logic [4:0]             mfi,
  input  logic                   mfi_accepted,
  input  logic [5:0]             sq,
  input  logic                   sq_accepted,
  input  logic [15:0]            bip_errors,
  input  logic [15:0]            stops,
  input  logic                   member_sending,
  input  logic                   member_stop_pending,
  output logic                   vc11,
  output logic [MEMBER_BITS-1:0] member,
  output logic                   provision_read,
  output logic                   provision_write,
  output logic                   provision_capture,
  output logic [63:0]            provision_data,
  output logic [63:0]            provision_mask,
  output logic                   context_read_first,
  output logic                   context_read_second,
  output logic                   context_capture_second,
  output logic                   register_stop
);

  // request registered at the pins
  logic        request;
  logic        write;
  logic [8:0]  address;
  logic [31:0] write_data;
  logic        command_clk;

  vcat_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // decode
  logic [1:0] register_number;
  logic       member_present;
  logic       part_config;
  logic       provision_access;
  logic       context_access;
  logic       immediate;

  assign member = address[8:2];
  assign register_number = address[1:0];
  assign member_present = member < (vc11 ? MEMBER_BITS'(VC11_MEMBERS) : MEMBER_BITS'(VC12_MEMBERS));
  assign part_config = (member == PART_CFG_MEMBER) && (register_number == 2'd0);
  assign provision_access = member_present && !register_number[1];
  assign context_access = member_present && register_number[1] && !write;
  assign immediate = request && !(ready && (provision_access || context_access));

  // provisioning is read in its slot, written in the next cycle and done in
  // the one after. Context rows are read in their slot and the next cycle,
  // and the response is formed two cycles later.
  logic       provision_pending;
  logic [1:0] provision_step;
  logic       context_pending;
  logic [2:0] context_step;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      provision_pending <= 1'b0;
      provision_step <= '0;
      context_pending <= 1'b0;
      context_step <= '0;
    end else begin
      if (request && ready && provision_access) begin
        provision_pending <= 1'b1;
      end else if (provision_slot) begin
        provision_pending <= 1'b0;
      end
      provision_step <= {provision_step[0], provision_slot && provision_pending};

      if (request && ready && context_access) begin
        context_pending <= 1'b1;
      end else if (context_slot) begin
        context_pending <= 1'b0;
      end
      context_step <= {context_step[1:0], context_slot && context_pending};
    end
  end

  logic provision_done;
  logic context_done;

  assign provision_read = provision_slot && provision_pending;
  assign provision_write = provision_step[0] && write;
  assign provision_capture = provision_step[0];
  assign provision_data = {write_data, write_data};
  assign provision_mask = register_number[0] ? MEMBER_LOC_MASK : MEMBER_CFG_MASK;
  assign provision_done = provision_step[1];
  assign register_stop = provision_step[1] && write;
  assign context_read_first = context_slot && context_pending;
  assign context_read_second = context_step[0];
  assign context_capture_second = context_step[1];
  assign context_done = context_step[2];

  // sending and stop count are sampled with context row 0, before the byte
  // in the update stage changes them
  logic status_sending;
  logic status_stop_pending;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      status_sending <= 1'b0;
      status_stop_pending <= 1'b0;
    end else if (context_read_first) begin
      status_sending <= member_sending;
      status_stop_pending <= member_stop_pending;
    end
  end

  // partition configuration and the count of enabled members
  logic       refused;
  logic [6:0] enabled_members;

  assign refused = part_config && write && (enabled_members != 7'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      vc11 <= 1'b0;
    end else if (immediate && ready && part_config && write && !refused) begin
      vc11 <= write_data[0];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enabled_members <= '0;
    end else if (register_stop && !register_number[0]) begin
      enabled_members <= enabled_members - 7'(provision.enable) + 7'(write_data[0]);
    end
  end

  // response
  logic [31:0] member_config;
  logic [31:0] member_location;
  logic [31:0] status_word;
  logic [31:0] count_word;
  logic [31:0] response;

  assign member_config = {10'b0, provision.expected_sq, 2'b0, provision.group, 7'b0, provision.enable};
  assign member_location = {3'b0, provision.ring_base, 7'b0, provision.slot};
  assign status_word = {2'b0, sq, 3'b0, mfi, 5'b0, label, 3'b0, status_sending, sq_accepted, mfi_accepted, mf_lock, in_frame};
  assign count_word = {stops + 16'(status_stop_pending), bip_errors};

  always_comb begin
    response = '0;
    if (immediate && !ready) begin
      response[0] = write;
    end else if (immediate && part_config) begin
      response[0] = write ? refused : vc11;
    end else if (provision_done && !write) begin
      response = register_number[0] ? member_location : member_config;
    end else if (context_done) begin
      response = register_number[0] ? count_word : status_word;
    end
  end

  logic done;
  logic response_clk;

  assign done = immediate || provision_done || context_done;

  vcat_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= response;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= done;
    end
  end

  logic busy;

  assign busy = request || provision_pending || (provision_step != 2'd0) || context_pending || (context_step != 3'd0);

  // checks start once the synchronized reset was low at four edges in a
  // row: a random start draws the synchronizer stages too, up to four in
  // the partition, and can make a false reset pulse before the pin's
  // reset arrives
  bit [1:0] reset_edges = 2'd0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
    if (!reset_n && reset_edges == 2'd3)
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_armed || reset_n !== 1'b1) cfg_req |-> !busy);

endmodule
