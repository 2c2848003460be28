module jtf_cluster_finder
  import jtf_pkg::*;
#(
  localparam int NCLASS = 4,
  localparam int NCAND = 8,
  localparam int NLANES = NCAND / 2,
  localparam int WINDOW = 2 * LOWBINS + 4,
  localparam int NGROUPS = NCLASS * NSECTORS,
  localparam int LEVELS = $clog2(NGROUPS),
  localparam int RANKW = $clog2(NCAND),
  localparam int HALFW = $clog2(LOWBINS / 2 + 1)
) (
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic [NSECTORS*MAPBITS-1:0] ring_map,
  input  logic                        map_start,
  output logic [NCAND-1:0][11:0]      candidate,
  output logic                        candidate_load
);

  // counts and offsets are thermometer codes saturating at NCAND, with bit i set when the count exceeds i
  function automatic logic [NCAND-1:0] count_add(input logic [NCAND-1:0] a, input logic [NCAND-1:0] b);
    logic [NCAND-1:0] sum;
    for (int i = 0; i < NCAND; i++) begin
      sum[i] = a[i] | b[i];
      for (int p = 0; p < i; p++) begin
        sum[i] = sum[i] | (a[p] & b[i-1-p]);
      end
    end
    return sum;
  endfunction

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
  logic [NGROUPS-1:0][NCAND-1:0] group_count;
  logic [NGROUPS-1:0][HALFW-1:0] lower;
  logic [NCLASS-1:0] full;

  logic [NCLASS-1:0][RINGBINS-1:0] map_q;
  logic [NGROUPS-1:0][NCAND-1:0] group_count_q;
  logic [NGROUPS-1:0][HALFW-1:0] lower_q;
  logic [NCLASS-1:0] full_q;
  logic count_start;

  logic [NGROUPS-1:0][NCAND-1:0] prefix;
  logic [NLANES-1:0][NGROUPS-1:0] column;
  logic [NLANES-1:0][NGROUPS-1:0] here;
  logic [NGROUPS-1:0][RANKW-1:0] offset;

  logic [NLANES-1:0][NGROUPS-1:0] here_q;
  logic [NGROUPS-1:0][RANKW-1:0] offset_q;
  logic column_start;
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

  // E13: start counts of each group and of its lower half, and a copy of the map for the lanes
  jtf_cluster_count u_count (
    .class_map   (class_map),
    .group_count (group_count),
    .lower       (lower),
    .full        (full)
  );

  // the map register holds a crossing for three cycles, and so do these registers one cycle later
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_q <= '0;
      group_count_q <= '0;
      lower_q <= '0;
      full_q <= '0;
      count_start <= 1'b0;
    end else begin
      map_q <= class_map;
      group_count_q <= group_count;
      lower_q <= lower;
      full_q <= full;
      count_start <= map_start;
    end
  end

  // E14: group offsets by parallel prefix over the registered counts
  for (genvar l = 0; l <= LEVELS; l++) begin : level
    logic [NGROUPS-1:0][NCAND-1:0] sum;

    if (l == 0) begin : leaf
      assign sum = group_count_q;
    end else begin : node
      for (genvar g = 0; g < NGROUPS; g++) begin : element
        if ((g >> (l - 1)) % 2 == 1) begin : add
          assign sum[g] = count_add(level[l-1].sum[g], level[l-1].sum[((g >> (l - 1)) << (l - 1)) - 1]);
        end else begin : pass
          assign sum[g] = level[l-1].sum[g];
        end
      end
    end
  end

  assign prefix = level[LEVELS].sum;

  // E14 is loaded twice from a crossing, first with places 0 to 3 and then with places 4 to 7; a place lies
  // in the group where its column steps up, and in none when it is unused
  for (genvar g = 0; g < NGROUPS; g++) begin : group
    for (genvar i = 0; i < NLANES; i++) begin : lane_column
      assign column[i][g] = count_start ? prefix[g][i] : prefix[g][i+NLANES];

      if (g == 0) begin : first
        assign here[i][g] = column[i][g];
      end else begin : other
        assign here[i][g] = column[i][g] & ~column[i][g-1];
      end
    end

    if (g == 0) begin : first
      assign offset[g] = '0;
    end else begin : other
      assign offset[g] = offset_value(prefix[g-1]);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      here_q <= '0;
      offset_q <= '0;
      column_start <= 1'b0;
    end else begin
      here_q <= here;
      offset_q <= offset;
      column_start <= count_start;
    end
  end

  // E15: group windows taken from the map copy and registered in each lane
  for (genvar g = 0; g < NGROUPS; g++) begin : group_window
    localparam int CLASS = g / NSECTORS;
    localparam int FIRSTBIN = NBINS * (g % NSECTORS);

    for (genvar x = 0; x < WINDOW; x++) begin : span_bit
      assign window[g][x] = map_q[CLASS][(FIRSTBIN + RINGBINS - 1 + x) % RINGBINS];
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
      .late        (~column_start),
      .here        (here_q[i]),
      .offset      (offset_q),
      .lower       (lower_q),
      .window      (window),
      .window_full (window_full),
      .candidate   (lane[i])
    );
  end

  // E16: places 0 to 3, while the lanes search the halves of places 4 to 7
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q <= '0;
      select_start <= 1'b0;
      candidate_load <= 1'b0;
    end else begin
      lane_q <= lane;
      select_start <= column_start;
      candidate_load <= select_start;
    end
  end

  // places 4 to 7 go from the search straight into the candidate output register at E17
  assign candidate = {lane, lane_q};

endmodule
