module jtf_cluster_select
  import jtf_pkg::*;
#(
  parameter int LANE = 0,
  localparam int NCLASS = 4,
  localparam int NCAND = 8,
  localparam int HALFUNITS = LOWBINS / 2,
  localparam int HIGHBINS = NBINS - LOWBINS,
  localparam int WINDOW = 2 * LOWBINS + 4,
  localparam int HALFWINDOW = LOWBINS + 4,
  localparam int NGROUPS = NCLASS * NSECTORS,
  localparam int GROUPW = $clog2(NGROUPS),
  localparam int RANKW = $clog2(NCAND),
  localparam int HALFW = $clog2(HALFUNITS + 1),
  localparam int SPANW = $clog2(2 * LOWBINS + 2)
) (
  input  logic                           core_clk,
  input  logic                           rst_n,
  input  logic                           late,
  input  logic [NGROUPS-1:0]             here,
  input  logic [NGROUPS-1:0][RANKW-1:0]  offset,
  input  logic [NGROUPS-1:0][HALFW-1:0]  lower,
  input  logic [NGROUPS-1:0][WINDOW-1:0] window,
  input  logic [NGROUPS-1:0]             window_full,
  output logic [11:0]                    candidate
);

  logic [RANKW-1:0] place;
  logic [GROUPW-1:0] group;
  logic valid;
  logic [WINDOW-1:0] span;
  logic span_full;
  logic [RANKW-1:0] group_offset;
  logic [HALFW-1:0] group_lower;
  logic [RANKW-1:0] rank;
  logic upper;
  logic [RANKW-1:0] half_rank;

  logic valid_q;
  logic [GROUPW-1:0] group_q;
  logic upper_q;
  logic [RANKW-1:0] half_rank_q;
  logic [WINDOW-1:0] span_q;
  logic span_full_q;

  logic [HALFWINDOW-1:0] half;
  logic half_full;
  logic [1:0] group_class;
  logic [POSW-1:0] half_base;
  logic [2*HALFUNITS-1:0] start;
  logic [2*HALFUNITS-1:0][1:0] reach;
  logic [HALFUNITS-1:0] occupied;
  logic [HALFUNITS-1:0][SPANW-1:0] unit_position;
  logic [HALFUNITS-1:0][HALFW-1:0] earlier;
  logic [SPANW-1:0] local_position;
  logic [POSW:0] sum;
  logic [POSW-1:0] position;

  // place LANE in the first cycle of a crossing, place LANE + 4 in the second
  assign place = RANKW'(LANE) + (late ? RANKW'(NCAND / 2) : '0);

  // the place lies in the group whose bit of here is set, and in none when it is unused; with here one-hot,
  // each field of that group is selected by AND and OR
  assign valid = |here;

  always_comb begin
    group = '0;
    span = '0;
    span_full = 1'b0;
    group_offset = '0;
    group_lower = '0;
    for (int g = 0; g < NGROUPS; g++) begin
      group = group | (GROUPW'(g) & {GROUPW{here[g]}});
      span = span | (window[g] & {WINDOW{here[g]}});
      span_full = span_full | (window_full[g] & here[g]);
      group_offset = group_offset | (offset[g] & {RANKW{here[g]}});
      group_lower = group_lower | (lower[g] & {HALFW{here[g]}});
    end
  end

  // half of the group that holds the place
  assign rank = place - group_offset;
  assign upper = valid && HALFW'(rank) >= group_lower;
  assign half_rank = upper ? rank - RANKW'(group_lower) : rank;

  // E15: group window and half of the place
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      group_q <= '0;
      upper_q <= 1'b0;
      half_rank_q <= '0;
      span_q <= '0;
      span_full_q <= 1'b0;
    end else begin
      valid_q <= valid;
      group_q <= group;
      upper_q <= upper;
      half_rank_q <= half_rank;
      span_q <= span;
      span_full_q <= span_full;
    end
  end

  // E16: search inside the half of the registered window
  assign half = upper_q ? span_q[WINDOW-1:WINDOW-HALFWINDOW] : span_q[HALFWINDOW-1:0];
  assign half_full = span_full_q & ~upper_q;
  assign group_class = 2'(group_q / GROUPW'(NSECTORS));
  assign half_base = POSW'(2 * NBINS) * POSW'(group_q % GROUPW'(NSECTORS)) + (upper_q ? POSW'(2 * LOWBINS) : '0);

  // starts and clipped run lengths inside the half, whose bin b is half[b+1]
  for (genvar b = 0; b < 2 * HALFUNITS; b++) begin : bin
    if (b == 0) begin : first
      assign start[b] = (half[b+1] & ~half[b]) | half_full;
    end else if (b < HIGHBINS) begin : other
      assign start[b] = half[b+1] & ~half[b];
    end else begin : lower_only
      assign start[b] = half[b+1] & ~half[b] & ~upper_q;
    end

    assign reach[b][1] = half[b+2] & half[b+3];
    assign reach[b][0] = half[b+2] & (~half[b+3] | half[b+4]);
  end

  // position inside the half in half-bins, twice the start bin plus the clipped length
  for (genvar l = 0; l < HALFUNITS; l++) begin : pair
    assign occupied[l] = start[2*l] | start[2*l+1];
    assign unit_position[l] = half[2*l+1] ? SPANW'(4 * l + reach[2*l]) : SPANW'(4 * l + 2 + reach[2*l+1]);

    if (l == 0) begin : first
      assign earlier[l] = '0;
    end else begin : other
      assign earlier[l] = earlier[l-1] + HALFW'(occupied[l-1]);
    end
  end

  always_comb begin
    local_position = '0;
    for (int l = 0; l < HALFUNITS; l++) begin
      if (occupied[l] && earlier[l] == HALFW'(half_rank_q)) begin
        local_position = local_position | unit_position[l];
      end
    end
  end

  // a run can reach past the last sector, around to bin 0
  assign sum = (POSW+1)'(half_base) + (POSW+1)'(local_position);
  assign position = (sum >= (POSW+1)'(8 * NBINS)) ? POSW'(sum - (POSW+1)'(8 * NBINS)) : POSW'(sum);

  assign candidate = {valid_q, group_class, position};

endmodule
