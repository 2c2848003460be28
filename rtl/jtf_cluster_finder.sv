module jtf_cluster_finder
  import jtf_pkg::*;
#(
  localparam int NCLASS = 4,
  localparam int NCAND = 8,
  localparam int NLANES = NCAND / 2,
  localparam int WINDOW = NBINS + 4,
  localparam int NGROUPS = NCLASS * NSECTORS,
  localparam int RANKW = $clog2(NCAND),
  localparam int HALFW = $clog2(NBINS / 4 + 1)
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic [NSECTORS*MAPBITS-1:0] ring_map,
  input  logic                        map_start,
  output logic [NCAND-1:0][11:0]      candidate,
  output logic                        candidate_load
);

  // binary value of a thermometer offset, exact below NCAND, where bit r is set from 2^r (2k+1) to 2^r (2k+2) - 1
  function automatic logic [RANKW-1:0] offset_value(input logic [NCAND-1:0] count);
    logic [RANKW-1:0] value;
    value = '0;
    for (int r = 0; r < RANKW; r++) begin
      for (int k = 0; (k * 2 + 1) << r < NCAND; k++) begin
        if (((k * 2 + 2) << r) - 1 < NCAND - 1) begin
          value[r] = value[r] | (count[((k*2+1)<<r)-1] & ~count[((k*2+2)<<r)-1]);
        end else begin
          value[r] = value[r] | count[((k*2+1)<<r)-1];
        end
      end
    end
    return value;
  endfunction

  logic [NCLASS-1:0][RINGBINS-1:0] class_map;
  logic [NGROUPS-1:0][NCAND-1:0] prefix;
  logic [NGROUPS-1:0][HALFW-1:0] lower;
  logic [NCLASS-1:0] full;
  logic [NLANES-1:0][NGROUPS-1:0] column;
  logic [NGROUPS-1:0][RANKW-1:0] offset;

  logic [NLANES-1:0][NGROUPS-1:0] column_q;
  logic [NGROUPS-1:0][RANKW-1:0] offset_q;
  logic [NGROUPS-1:0][HALFW-1:0] lower_q;
  logic [NCLASS-1:0] full_q;
  logic count_start;
  logic select_start;

  logic [NGROUPS-1:0][WINDOW-1:0] window;
  logic [NGROUPS-1:0] window_full;
  logic [NLANES-1:0][11:0] lane;
  logic [NLANES-1:0][11:0] lane_q;

  // ring map bit 4r+k is class k of ring bin r
  for (genvar k = 0; k < NCLASS; k++) begin : classes
    for (genvar r = 0; r < RINGBINS; r++) begin : ring_bin
      assign class_map[k][r] = ring_map[NCLASS*r+k];
    end
  end

  // E13: start counts, group offsets and the counts of each group's lower half
  jtf_cluster_count u_count (
    .class_map (class_map),
    .prefix    (prefix),
    .lower     (lower),
    .full      (full)
  );

  // the map holds a crossing for three cycles, so E13 is loaded twice from it, first with the columns of
  // places 0 to 3 and then with those of places 4 to 7
  for (genvar g = 0; g < NGROUPS; g++) begin : group
    for (genvar i = 0; i < NLANES; i++) begin : lane_column
      assign column[i][g] = map_start ? prefix[g][i] : prefix[g][i+NLANES];
    end

    if (g == 0) begin : first
      assign offset[g] = '0;
    end else begin : other
      assign offset[g] = offset_value(prefix[g-1]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      offset_q <= '0;
      lower_q <= '0;
      full_q <= '0;
      count_start <= 1'b0;
    end else begin
      column_q <= column;
      offset_q <= offset;
      lower_q <= lower;
      full_q <= full;
      count_start <= map_start;
    end
  end

  // E14: group windows taken straight from the map register and registered in each lane
  for (genvar g = 0; g < NGROUPS; g++) begin : group_window
    localparam int CLASS = g / NSECTORS;
    localparam int FIRSTBIN = NBINS * (g % NSECTORS);

    for (genvar x = 0; x < WINDOW; x++) begin : span_bit
      assign window[g][x] = class_map[CLASS][(FIRSTBIN + RINGBINS - 1 + x) % RINGBINS];
    end

    if (FIRSTBIN == 0) begin : class_first
      assign window_full[g] = full_q[CLASS];
    end else begin : class_other
      assign window_full[g] = 1'b0;
    end
  end

  for (genvar i = 0; i < NLANES; i++) begin : lanes
    jtf_cluster_select #(
      .LANE (i)
    ) u_select (
      .core_clk    (core_clk),
      .rst_n       (rst_n),
      .late        (~count_start),
      .column      (column_q[i]),
      .offset      (offset_q),
      .lower       (lower_q),
      .window      (window),
      .window_full (window_full),
      .candidate   (lane[i])
    );
  end

  // E15: places 0 to 3, while the lanes search the halves of places 4 to 7
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q <= '0;
      select_start <= 1'b0;
      candidate_load <= 1'b0;
    end else begin
      lane_q <= lane;
      select_start <= count_start;
      candidate_load <= select_start;
    end
  end

  // places 4 to 7 go from the search straight into the candidate output register at E16
  assign candidate = {lane, lane_q};

endmodule
