module vcat_group_state
  import vcat_pkg::*;
(
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,

  // write lane
  input  wire                    lane_valid,
  input  wire                    lane_merge,
  input  wire [GROUP_BITS-1:0]   lane_group,
  input  wire [TIME_BITS-1:0]    lane_time,

  // scheduler and register writes
  input  wire                    update_valid,
  input  wire [GROUP_BITS-1:0]   update_group,
  input  wire                    update_commit,
  input  wire                    update_align,
  input  wire                    update_phase,
  input  wire                    update_enable,
  input  wire                    update_disable,
  input  wire                    update_config,
  input  wire [TIME_BITS-1:0]    update_time,
  input  wire [4:0]              update_position,
  input  wire [1:0]              update_phase_value,
  input  wire [5:0]              update_scan,
  input  wire                    update_vc11,

  input  wire [GROUPS-1:0]       in_chunk,

  output wire [GROUPS-1:0]       enabled,

  output reg                     commit_valid,
  output reg  [GROUP_BITS-1:0]   commit_group,

  input  wire [GROUP_BITS-1:0]   lane_sample_group,
  output wire                    lane_sample_enable,
  output wire                    lane_sample_aligned,
  output wire                    lane_sample_newest_valid,
  output wire                    lane_sample_vc11,
  output wire [TIME_BITS-1:0]    lane_sample_time,
  output wire [4:0]              lane_sample_position,

  input  wire [GROUP_BITS-1:0]   engine_sample_group,
  output wire                    engine_sample_aligned,
  output wire                    engine_sample_newest_valid,
  output wire                    engine_sample_vc11,
  output wire [TIME_BITS-1:0]    engine_sample_time,
  output wire [4:0]              engine_sample_position,
  output wire [1:0]              engine_sample_phase,
  output wire [5:0]              engine_sample_scan,

  input  wire [GROUP_BITS-1:0]   register_sample_group,
  output wire                    register_sample_enable,
  output wire                    register_sample_active,
  output wire                    register_sample_aligned
);

  localparam logic [1:0] PHASE_NONE = 2'd0;
  localparam logic [1:0] PHASE_INVALIDATE = 2'd1;

  reg                   enable        [GROUPS];
  reg                   active        [GROUPS];
  reg                   aligned       [GROUPS];
  reg                   vc11          [GROUPS];
  reg [1:0]             phase         [GROUPS];
  reg [5:0]             scan          [GROUPS];
  wire                  newest_valid  [GROUPS];
  wire [TIME_BITS-1:0]  read_time     [GROUPS];
  wire [4:0]            position      [GROUPS];

  wire [GROUPS-1:0] commit_hit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    wire lane_hit = lane_valid && (lane_group == g[GROUP_BITS-1:0]);
    wire update_hit = update_valid && (update_group == g[GROUP_BITS-1:0]);
    wire start = lane_hit && !lane_merge;
    wire merge = lane_hit && lane_merge;
    wire commit = update_hit && update_commit && aligned[g];
    wire align = update_hit && update_align;
    wire set_phase = update_hit && update_phase;
    wire set_enable = update_hit && update_enable;
    wire set_disable = update_hit && update_disable;
    wire set_config = update_hit && update_config;
    wire enable_next = set_enable || (enable[g] && !set_disable);
    // ACTIVE holds while the scheduler visits the group or holds a chunk of
    // it, and ALIGNED falls with it
    wire active_next = enable_next || (active[g] && in_chunk[g]);

    assign commit_hit[g] = commit;
    assign enabled[g] = enable[g];

    // while the group aligns, t holds its newest word, and a start from the
    // write lane overrides any update of the same cycle
    wire time_clk;

    vcat_clock_gate u_time_gate (
      .clk         (clk),
      .enable      (start || merge || commit || align || set_enable),
      .test_enable (scan_en),
      .gated_clk   (time_clk)
    );

    reg                 newest_valid_flag;
    reg [TIME_BITS-1:0] time_value;
    reg [4:0]           position_value;

    always @(posedge time_clk or negedge rst_n) begin
      if (!rst_n) begin
        newest_valid_flag <= 1'b0;
      end else begin
        newest_valid_flag <= merge;
      end
    end

    always @(posedge time_clk) begin
      time_value <= lane_hit ? lane_time : update_time;
      position_value <= update_position;
    end

    assign newest_valid[g] = newest_valid_flag;
    assign read_time[g] = time_value;
    assign position[g] = position_value;

    // control
    always @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable[g] <= 1'b0;
        active[g] <= 1'b0;
        aligned[g] <= 1'b0;
        vc11[g] <= 1'b0;
        phase[g] <= PHASE_NONE;
        scan[g] <= '0;
      end else begin
        enable[g] <= enable_next;
        active[g] <= active_next;

        if (start || set_enable) begin
          aligned[g] <= 1'b0;
        end else if (align) begin
          aligned[g] <= 1'b1;
        end else if (!active_next) begin
          aligned[g] <= 1'b0;
        end

        if (set_config) begin
          vc11[g] <= update_vc11;
        end

        if (start || set_enable) begin
          phase[g] <= PHASE_INVALIDATE;
          scan[g] <= '0;
        end else if (align) begin
          phase[g] <= PHASE_NONE;
          scan[g] <= '0;
        end else if (set_phase) begin
          phase[g] <= update_phase_value;
          scan[g] <= update_scan;
        end
      end
    end
  end

  // commit applied, for the write lane's sample of the next cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= |commit_hit;
    end
  end

  always @(posedge clk) begin
    commit_group <= update_group;
  end

  // samples
  assign lane_sample_enable = enable[lane_sample_group];
  assign lane_sample_aligned = aligned[lane_sample_group];
  assign lane_sample_newest_valid = newest_valid[lane_sample_group];
  assign lane_sample_vc11 = vc11[lane_sample_group];
  assign lane_sample_time = read_time[lane_sample_group];
  assign lane_sample_position = position[lane_sample_group];

  assign engine_sample_aligned = aligned[engine_sample_group];
  assign engine_sample_newest_valid = newest_valid[engine_sample_group];
  assign engine_sample_vc11 = vc11[engine_sample_group];
  assign engine_sample_time = read_time[engine_sample_group];
  assign engine_sample_position = position[engine_sample_group];
  assign engine_sample_phase = phase[engine_sample_group];
  assign engine_sample_scan = scan[engine_sample_group];

  assign register_sample_enable = enable[register_sample_group];
  assign register_sample_active = active[register_sample_group];
  assign register_sample_aligned = aligned[register_sample_group];

endmodule
