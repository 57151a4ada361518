module quinoa_vcat
  import vcat_pkg::*;
(
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  input  wire [7:0]  ing0_data,
  input  wire [6:0]  ing0_member,
  input  wire        ing0_v5,
  input  wire        ing0_k4,
  input  wire        ing0_valid,
  input  wire [7:0]  ing1_data,
  input  wire [6:0]  ing1_member,
  input  wire        ing1_v5,
  input  wire        ing1_k4,
  input  wire        ing1_valid,
  input  wire [7:0]  ing2_data,
  input  wire [6:0]  ing2_member,
  input  wire        ing2_v5,
  input  wire        ing2_k4,
  input  wire        ing2_valid,
  input  wire [7:0]  ing3_data,
  input  wire [6:0]  ing3_member,
  input  wire        ing3_v5,
  input  wire        ing3_k4,
  input  wire        ing3_valid,

  output wire [31:0] egr_data,
  output wire [5:0]  egr_group,
  output wire        egr_valid,
  input  wire        egr_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        psel,
  input  wire        penable,
  input  wire        pwrite,
  input  wire [31:0] pwdata,
  output wire [31:0] prdata,
  output wire        pready,
  output wire        pslverr,
  output wire        irq,

  input  wire        scan_en,
  input  wire        scan_mode,
  // the top's own chains, 16 to 23, are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [23:0] scan_out
);

  // resets
  wire clk_rst_n;
  wire pclk_rst_n;
  wire bridge_rst_n;

  vcat_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (clk_rst_n)
  );

  vcat_reset_sync u_pclk_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (pclk_rst_n)
  );

  // the clk half of the APB handshake is reset by presetn, never by rst_n
  vcat_reset_sync u_bridge_reset (
    .clk        (clk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (bridge_rst_n)
  );

  // each partition synchronizes the pin at its own place, which keeps its
  // reset net apart from the top's and releases it on the same edge
  wire [3:0] member_rst_n;

  for (genvar n = 0; n < 4; n++) begin : g_member_reset
    vcat_reset_sync u_reset (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_mode  (scan_mode),
      .rst_sync_n (member_rst_n[n])
    );
  end

  // partitions
  wire [3:0][7:0]               ing_data = {ing3_data, ing2_data, ing1_data, ing0_data};
  wire [3:0][6:0]               ing_member = {ing3_member, ing2_member, ing1_member, ing0_member};
  wire [3:0]                    ing_v5 = {ing3_v5, ing2_v5, ing1_v5, ing0_v5};
  wire [3:0]                    ing_k4 = {ing3_k4, ing2_k4, ing1_k4, ing0_k4};
  wire [3:0]                    ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};

  wire [3:0]                    wr_valid;
  wire [3:0]                    wr_kind;
  wire [3:0][GROUP_BITS-1:0]    wr_group;
  wire [3:0][SLOT_BITS-1:0]     wr_slot;
  wire [3:0][ADDRESS_BITS-1:0]  wr_base;
  wire [3:0][TIME_BITS-1:0]     wr_time;
  wire [3:0][DESKEW_WIDTH-1:0]  wr_data;

  wire [3:0]                    cfg_req;
  wire                          cfg_write;
  wire [8:0]                    cfg_addr;
  wire [31:0]                   cfg_wdata;
  wire [3:0]                    cfg_ack;
  wire [3:0][31:0]              cfg_rdata;
  wire [3:0]                    cfg_alarm;

  vcat_member u_member0 (
    .clk        (clk),
    .rst_n      (member_rst_n[0]),
    .ing_data   (ing_data[0]),
    .ing_member (ing_member[0]),
    .ing_v5     (ing_v5[0]),
    .ing_k4     (ing_k4[0]),
    .ing_valid  (ing_valid[0]),
    .wr_valid   (wr_valid[0]),
    .wr_kind    (wr_kind[0]),
    .wr_group   (wr_group[0]),
    .wr_slot    (wr_slot[0]),
    .wr_base    (wr_base[0]),
    .wr_time    (wr_time[0]),
    .wr_data    (wr_data[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .cfg_alarm  (cfg_alarm[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  vcat_member u_member1 (
    .clk        (clk),
    .rst_n      (member_rst_n[1]),
    .ing_data   (ing_data[1]),
    .ing_member (ing_member[1]),
    .ing_v5     (ing_v5[1]),
    .ing_k4     (ing_k4[1]),
    .ing_valid  (ing_valid[1]),
    .wr_valid   (wr_valid[1]),
    .wr_kind    (wr_kind[1]),
    .wr_group   (wr_group[1]),
    .wr_slot    (wr_slot[1]),
    .wr_base    (wr_base[1]),
    .wr_time    (wr_time[1]),
    .wr_data    (wr_data[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .cfg_alarm  (cfg_alarm[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  vcat_member u_member2 (
    .clk        (clk),
    .rst_n      (member_rst_n[2]),
    .ing_data   (ing_data[2]),
    .ing_member (ing_member[2]),
    .ing_v5     (ing_v5[2]),
    .ing_k4     (ing_k4[2]),
    .ing_valid  (ing_valid[2]),
    .wr_valid   (wr_valid[2]),
    .wr_kind    (wr_kind[2]),
    .wr_group   (wr_group[2]),
    .wr_slot    (wr_slot[2]),
    .wr_base    (wr_base[2]),
    .wr_time    (wr_time[2]),
    .wr_data    (wr_data[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .cfg_alarm  (cfg_alarm[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  vcat_member u_member3 (
    .clk        (clk),
    .rst_n      (member_rst_n[3]),
    .ing_data   (ing_data[3]),
    .ing_member (ing_member[3]),
    .ing_v5     (ing_v5[3]),
    .ing_k4     (ing_k4[3]),
    .ing_valid  (ing_valid[3]),
    .wr_valid   (wr_valid[3]),
    .wr_kind    (wr_kind[3]),
    .wr_group   (wr_group[3]),
    .wr_slot    (wr_slot[3]),
    .wr_base    (wr_base[3]),
    .wr_time    (wr_time[3]),
    .wr_data    (wr_data[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .cfg_alarm  (cfg_alarm[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  assign scan_out[23:16] = 8'd0;

  // write lane
  wire [GROUP_BITS-1:0]   lane_sample_group;
  wire                    lane_sample_enable;
  wire                    lane_sample_aligned;
  wire                    lane_sample_newest_valid;
  wire                    lane_sample_vc11;
  wire [TIME_BITS-1:0]    lane_sample_time;
  wire [4:0]              lane_sample_position;
  wire                    commit_valid;
  wire [GROUP_BITS-1:0]   commit_group;
  wire                    lane_state_valid;
  wire                    lane_state_merge;
  wire [GROUP_BITS-1:0]   lane_state_group;
  wire [TIME_BITS-1:0]    lane_state_time;
  wire                    alarm_valid;
  wire                    alarm_overrun;
  wire                    lane_pop_valid;
  wire [GROUP_BITS-1:0]   lane_pop_group;
  wire                    lane_decide_valid;
  wire [GROUP_BITS-1:0]   lane_decide_group;
  wire                    lane_table_valid;
  wire [SLOT_BITS-1:0]    lane_table_slot;
  wire [TIME_BITS-1:0]    lane_table_data;
  wire                    lane_bank_valid;
  wire [3:0]              lane_bank;
  wire [8:0]              lane_row;
  wire [DESKEW_WIDTH-1:0] lane_data;

  vcat_write_lane u_write_lane (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .member_valid        (wr_valid),
    .member_kind         (wr_kind),
    .member_group        (wr_group),
    .member_slot         (wr_slot),
    .member_base         (wr_base),
    .member_time         (wr_time),
    .member_data         (wr_data),
    .sample_group        (lane_sample_group),
    .sample_enable       (lane_sample_enable),
    .sample_aligned      (lane_sample_aligned),
    .sample_newest_valid (lane_sample_newest_valid),
    .sample_vc11         (lane_sample_vc11),
    .sample_time         (lane_sample_time),
    .sample_position     (lane_sample_position),
    .commit_valid        (commit_valid),
    .commit_group        (commit_group),
    .state_valid         (lane_state_valid),
    .state_merge         (lane_state_merge),
    .state_group         (lane_state_group),
    .state_time          (lane_state_time),
    .alarm_valid         (alarm_valid),
    .alarm_overrun       (alarm_overrun),
    .pop_valid           (lane_pop_valid),
    .pop_group           (lane_pop_group),
    .decide_valid        (lane_decide_valid),
    .decide_group        (lane_decide_group),
    .issue_table_valid   (lane_table_valid),
    .issue_table_slot    (lane_table_slot),
    .issue_table_data    (lane_table_data),
    .issue_bank_valid    (lane_bank_valid),
    .issue_bank          (lane_bank),
    .issue_row           (lane_row),
    .issue_data          (lane_data)
  );

  // per-group read state
  wire                    update_valid;
  wire [GROUP_BITS-1:0]   update_group;
  wire                    update_commit;
  wire                    update_align;
  wire                    update_phase;
  wire                    update_enable;
  wire                    update_disable;
  wire                    update_config;
  wire [TIME_BITS-1:0]    update_time;
  wire [4:0]              update_position;
  wire [1:0]              update_phase_value;
  wire [5:0]              update_scan;
  wire                    update_vc11;
  wire [GROUPS-1:0]       in_chunk;
  wire [GROUPS-1:0]       enabled;
  wire [GROUP_BITS-1:0]   engine_sample_group;
  wire                    engine_sample_aligned;
  wire                    engine_sample_newest_valid;
  wire                    engine_sample_vc11;
  wire [TIME_BITS-1:0]    engine_sample_time;
  wire [4:0]              engine_sample_position;
  wire [1:0]              engine_sample_phase;
  wire [5:0]              engine_sample_scan;
  wire [GROUP_BITS-1:0]   register_sample_group;
  wire                    register_sample_enable;
  wire                    register_sample_active;
  wire                    register_sample_aligned;

  vcat_group_state u_group_state (
    .clk                        (clk),
    .rst_n                      (clk_rst_n),
    .scan_en                    (scan_en),
    .lane_valid                 (lane_state_valid),
    .lane_merge                 (lane_state_merge),
    .lane_group                 (lane_state_group),
    .lane_time                  (lane_state_time),
    .update_valid               (update_valid),
    .update_group               (update_group),
    .update_commit              (update_commit),
    .update_align               (update_align),
    .update_phase               (update_phase),
    .update_enable              (update_enable),
    .update_disable             (update_disable),
    .update_config              (update_config),
    .update_time                (update_time),
    .update_position            (update_position),
    .update_phase_value         (update_phase_value),
    .update_scan                (update_scan),
    .update_vc11                (update_vc11),
    .in_chunk                   (in_chunk),
    .enabled                    (enabled),
    .commit_valid               (commit_valid),
    .commit_group               (commit_group),
    .lane_sample_group          (lane_sample_group),
    .lane_sample_enable         (lane_sample_enable),
    .lane_sample_aligned        (lane_sample_aligned),
    .lane_sample_newest_valid   (lane_sample_newest_valid),
    .lane_sample_vc11           (lane_sample_vc11),
    .lane_sample_time           (lane_sample_time),
    .lane_sample_position       (lane_sample_position),
    .engine_sample_group        (engine_sample_group),
    .engine_sample_aligned      (engine_sample_aligned),
    .engine_sample_newest_valid (engine_sample_newest_valid),
    .engine_sample_vc11         (engine_sample_vc11),
    .engine_sample_time         (engine_sample_time),
    .engine_sample_position     (engine_sample_position),
    .engine_sample_phase        (engine_sample_phase),
    .engine_sample_scan         (engine_sample_scan),
    .register_sample_group      (register_sample_group),
    .register_sample_enable     (register_sample_enable),
    .register_sample_active     (register_sample_active),
    .register_sample_aligned    (register_sample_aligned)
  );

  // order table and group context
  wire                    clearing;
  wire [SLOT_BITS-1:0]    clear_row;
  wire                    table_enable;
  wire                    table_write;
  wire [SLOT_BITS-1:0]    table_address;
  wire [TIME_BITS-1:0]    table_write_data;
  wire [TIME_BITS-1:0]    table_read_data;
  wire                    context_enable;
  wire                    context_write;
  wire [GROUP_BITS-1:0]   context_address;
  wire [63:0]             context_write_data;
  wire [63:0]             context_write_mask;
  wire [63:0]             context_read_data;

  vcat_sram_512x16 u_order_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .write_mask ({TIME_BITS{1'b1}}),
    .read_data  (table_read_data)
  );

  vcat_sram_64x64 u_group_context (
    .clk        (clk),
    .enable     (context_enable),
    .write      (context_write),
    .address    (context_address),
    .write_data (context_write_data),
    .write_mask (context_write_mask),
    .read_data  (context_read_data)
  );

  // read scheduler and request register
  wire                      register_update_valid;
  wire [GROUP_BITS-1:0]     register_update_group;
  wire                      register_update_enable;
  wire                      register_update_disable;
  wire                      register_update_config;
  wire                      register_update_vc11;
  wire                      register_update_grant;
  wire                      scheduler_context_request;
  wire [GROUP_BITS-1:0]     scheduler_context_row;
  wire [BANKS-1:0]          request_write_select;
  wire [8:0]                request_write_row;
  wire [DESKEW_WIDTH-1:0]   request_write_data;
  wire [BANKS-1:0]          request_read_select;
  wire [8:0]                request_read_row;
  wire [WORD_LANE_BITS-1:0] request_read_lane;
  wire                      request_valid;
  wire [3:0]                request_bank;
  wire [GROUP_BITS-1:0]     request_group;
  wire                      request_word_end;
  wire                      egress_pop;

  vcat_scheduler u_scheduler (
    .clk                     (clk),
    .rst_n                   (clk_rst_n),
    .scan_en                 (scan_en),
    .enabled                 (enabled),
    .in_chunk                (in_chunk),
    .sample_group            (engine_sample_group),
    .sample_aligned          (engine_sample_aligned),
    .sample_newest_valid     (engine_sample_newest_valid),
    .sample_vc11             (engine_sample_vc11),
    .sample_time             (engine_sample_time),
    .sample_position         (engine_sample_position),
    .sample_phase            (engine_sample_phase),
    .sample_scan             (engine_sample_scan),
    .register_update_valid   (register_update_valid),
    .register_update_group   (register_update_group),
    .register_update_enable  (register_update_enable),
    .register_update_disable (register_update_disable),
    .register_update_config  (register_update_config),
    .register_update_vc11    (register_update_vc11),
    .register_update_grant   (register_update_grant),
    .update_valid            (update_valid),
    .update_group            (update_group),
    .update_commit           (update_commit),
    .update_align            (update_align),
    .update_phase            (update_phase),
    .update_enable           (update_enable),
    .update_disable          (update_disable),
    .update_config           (update_config),
    .update_time             (update_time),
    .update_position         (update_position),
    .update_phase_value      (update_phase_value),
    .update_scan             (update_scan),
    .update_vc11             (update_vc11),
    .lane_pop_valid          (lane_pop_valid),
    .lane_pop_group          (lane_pop_group),
    .lane_decide_valid       (lane_decide_valid),
    .lane_decide_group       (lane_decide_group),
    .lane_start_valid        (lane_state_valid && !lane_state_merge),
    .lane_start_group        (lane_state_group),
    .context_request         (scheduler_context_request),
    .context_row             (scheduler_context_row),
    .context_members_data    (context_read_data[6:1]),
    .context_slot_base_data  (context_read_data[16:8]),
    .context_ring_base_data  (context_read_data[29:17]),
    .clearing                (clearing),
    .clear_row               (clear_row),
    .lane_table_valid        (lane_table_valid),
    .lane_table_slot         (lane_table_slot),
    .lane_table_data         (lane_table_data),
    .table_enable            (table_enable),
    .table_write             (table_write),
    .table_address           (table_address),
    .table_write_data        (table_write_data),
    .table_read_data         (table_read_data),
    .lane_bank_valid         (lane_bank_valid),
    .lane_bank               (lane_bank),
    .lane_row                (lane_row),
    .lane_data               (lane_data),
    .request_write_select    (request_write_select),
    .request_write_row       (request_write_row),
    .request_write_data      (request_write_data),
    .request_read_select     (request_read_select),
    .request_read_row        (request_read_row),
    .request_read_lane       (request_read_lane),
    .request_valid           (request_valid),
    .request_bank            (request_bank),
    .request_group           (request_group),
    .request_word_end        (request_word_end),
    .egress_pop              (egress_pop)
  );

  // deskew banks, each with its channel registers
  wire [BANKS-1:0][7:0] return_byte;
  wire [BANKS-1:0]      bank_read_valid;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    wire                      spine_valid;
    wire                      spine_write;
    wire [8:0]                spine_row;
    wire [DESKEW_WIDTH-1:0]   spine_data;
    wire [WORD_LANE_BITS-1:0] spine_lane;
    wire [DESKEW_WIDTH-1:0]   bank_data;
    wire [WORD_LANE_BITS-1:0] bank_lane;

    vcat_bank_channel u_channel (
      .clk          (clk),
      .rst_n        (clk_rst_n),
      .scan_en      (scan_en),
      .write_select (request_write_select[i]),
      .write_row    (request_write_row),
      .write_data   (request_write_data),
      .read_select  (request_read_select[i]),
      .read_row     (request_read_row),
      .read_lane    (request_read_lane),
      .spine_valid  (spine_valid),
      .spine_write  (spine_write),
      .spine_row    (spine_row),
      .spine_data   (spine_data),
      .spine_lane   (spine_lane),
      .bank_data    (bank_data),
      .bank_lane    (bank_lane),
      .bank_valid   (bank_read_valid[i]),
      .return_byte  (return_byte[i])
    );

    vcat_bank u_bank (
      .clk         (clk),
      .rst_n       (clk_rst_n),
      .scan_en     (scan_en),
      .spine_valid (spine_valid),
      .spine_write (spine_write),
      .spine_row   (spine_row),
      .spine_data  (spine_data),
      .spine_lane  (spine_lane),
      .read_data   (bank_data),
      .read_lane   (bank_lane),
      .read_valid  (bank_read_valid[i])
    );
  end

  // reassembly and egress
  wire                  word_valid;
  wire [31:0]           word_data;
  wire [GROUP_BITS-1:0] word_group;

  vcat_reassembly u_reassembly (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .request_valid    (request_valid),
    .request_bank     (request_bank),
    .request_group    (request_group),
    .request_word_end (request_word_end),
    .return_byte      (return_byte),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_group       (word_group)
  );

  vcat_egress_fifo u_egress_fifo (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .push       (word_valid),
    .push_data  (word_data),
    .push_group (word_group),
    .egr_data   (egr_data),
    .egr_group  (egr_group),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .pop        (egress_pop)
  );

  // alarm counters in the group context
  wire                  alarm_request;
  wire                  alarm_write;
  wire [GROUP_BITS-1:0] alarm_row;
  wire [63:0]           alarm_write_data;
  wire [63:0]           alarm_write_mask;
  wire                  alarm_grant;

  vcat_alarm_count u_alarm_count (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .scan_en            (scan_en),
    .alarm_valid        (alarm_valid),
    .alarm_overrun      (alarm_overrun),
    .alarm_group        (lane_state_group),
    .context_request    (alarm_request),
    .context_write      (alarm_write),
    .context_row        (alarm_row),
    .context_write_data (alarm_write_data),
    .context_write_mask (alarm_write_mask),
    .context_grant      (alarm_grant),
    .context_counts     (context_read_data[63:32])
  );

  // register file
  wire        ready;
  wire        access_start;
  wire [9:0]  access_address;
  wire        access_write;
  wire [31:0] access_write_data;
  wire        access_busy;
  wire        access_done;
  wire [31:0] access_read_data;
  wire        access_error;

  vcat_registers u_registers (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .ready              (ready),
    .clearing           (clearing),
    .clear_row          (clear_row),
    .access_start       (access_start),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_busy        (access_busy),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .sample_group       (register_sample_group),
    .sample_enable      (register_sample_enable),
    .sample_active      (register_sample_active),
    .sample_aligned     (register_sample_aligned),
    .update_valid       (register_update_valid),
    .update_group       (register_update_group),
    .update_enable      (register_update_enable),
    .update_disable     (register_update_disable),
    .update_config      (register_update_config),
    .update_vc11        (register_update_vc11),
    .update_grant       (register_update_grant),
    .scheduler_request  (scheduler_context_request),
    .scheduler_row      (scheduler_context_row),
    .alarm_request      (alarm_request),
    .alarm_write        (alarm_write),
    .alarm_row          (alarm_row),
    .alarm_write_data   (alarm_write_data),
    .alarm_write_mask   (alarm_write_mask),
    .alarm_grant        (alarm_grant),
    .context_enable     (context_enable),
    .context_write      (context_write),
    .context_address    (context_address),
    .context_write_data (context_write_data),
    .context_write_mask (context_write_mask),
    .context_read_data  (context_read_data),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata)
  );

  // APB handshake and interrupts
  wire        apb_request;
  wire [9:0]  apb_request_address;
  wire        apb_request_write;
  wire [31:0] apb_request_write_data;
  wire        apb_ack;
  wire [31:0] apb_ack_read_data;
  wire        apb_ack_error;
  wire [5:0]  event_request;
  wire [5:0]  event_ack;

  vcat_apb_bridge u_apb_bridge (
    .clk                (clk),
    .rst_n              (bridge_rst_n),
    .scan_en            (scan_en),
    .request            (apb_request),
    .request_address    (apb_request_address),
    .request_write      (apb_request_write),
    .request_write_data (apb_request_write_data),
    .ack                (apb_ack),
    .ack_read_data      (apb_ack_read_data),
    .ack_error          (apb_ack_error),
    .ready              (ready),
    .access_start       (access_start),
    .access_address     (access_address),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_busy        (access_busy),
    .access_done        (access_done),
    .access_read_data   (access_read_data),
    .access_error       (access_error),
    .event_pulse        ({alarm_valid, alarm_overrun, cfg_alarm}),
    .event_request      (event_request),
    .event_ack          (event_ack)
  );

  vcat_apb_slave u_apb_slave (
    .pclk               (pclk),
    .rst_n              (pclk_rst_n),
    .scan_en            (scan_en),
    .paddr              (paddr[11:2]),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .irq                (irq),
    .request            (apb_request),
    .request_address    (apb_request_address),
    .request_write      (apb_request_write),
    .request_write_data (apb_request_write_data),
    .ack                (apb_ack),
    .ack_read_data      (apb_ack_read_data),
    .ack_error          (apb_ack_error),
    .event_request      (event_request),
    .event_ack          (event_ack)
  );

  // a read in the request register in cycle 0 reaches the bank output
  // register in cycle 4 and the reassembly register in cycle 7
  // checks start once the synchronized reset was low at four edges in a
  // row: a random start draws the synchronizer stages too, up to four in
  // the partition, and can make a false reset pulse before the pin's
  // reset arrives
  bit [1:0] reset_edges = 2'd0;
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (clk_rst_n)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd3)
      reset_edges <= reset_edges + 2'd1;
    if (!clk_rst_n && reset_edges == 2'd3)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (checks_armed && clk_rst_n) begin
      assert (bank_read_valid == $past(request_read_select, 4))
        else $error("bank read latency differs from four cycles");
      assert (u_reassembly.assembly_load == $past(|request_read_select, 6))
        else $error("read latency differs from seven cycles");
    end
  end

endmodule
