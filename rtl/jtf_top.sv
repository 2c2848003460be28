module jtf_top
  import jtf_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         tck,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         trst_n,
  input  logic [143:0] seg_phi,
  input  logic [15:0]  seg_valid,
  input  logic         seg_frame,
  input  logic [159:0] pt_in,
  output logic [159:0] pt_out,
  output logic [95:0]  cand_data,
  output logic         cand_frame,
  input  logic         ahb_hsel,
  input  logic [16:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int NCAND = 8;

  logic core_rst_n_int;
  logic core_srst_n;
  logic core_early_n;

  logic [143:0] seg_phi_q;
  logic [15:0] seg_valid_q;
  logic seg_frame_q;
  logic seg_run;

  logic [NSECTORS-1:0] load_valid;
  logic [NSECTORS-1:0] load_ready;
  logic load_kind;
  logic [1:0] load_sl;
  logic [8:0] load_addr;
  logic load_half;
  logic [NSECTORS-1:0][31:0] load_data;

  logic bist_en;
  logic [8:0] bist_addr;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic bist_data;
  logic bist_check;
  logic bist_expect;
  logic [NSECTORS-1:0][3:0] bist_fail;

  logic [NSECTORS-1:0][63:0] halo_prev;
  logic [NSECTORS-1:0][127:0] halo_next;
  logic [NSECTORS-1:0][MAPW-1:0] map_beat;
  logic [NSECTORS-1:0] map_frame;
  logic [NSECTORS-1:0][MAPBITS-1:0] sector_map;
  logic [NSECTORS-1:0] map_start;

  logic [NCAND-1:0][11:0] candidate;
  logic candidate_load;

  logic unused_top;
  logic unused_scan;

  // resets, host interface, link, tap and bist
  jtf_top_control u_control (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .tck            (tck),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .trst_n         (trst_n),
    .test_mode      (test_mode),
    .core_rst_n_int (core_rst_n_int),
    .core_srst_n    (core_srst_n),
    .core_early_n   (core_early_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .seg_frame_q    (seg_frame_q),
    .seg_run        (seg_run),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .load_sl        (load_sl),
    .load_addr      (load_addr),
    .load_half      (load_half),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .bist_en        (bist_en),
    .bist_addr      (bist_addr),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (bist_fail)
  );

  // E1: segment input register and run gate
  jtf_segment_input u_segment_input (
    .core_clk    (core_clk),
    .srst_n      (core_srst_n),
    .seg_phi     (seg_phi),
    .seg_valid   (seg_valid),
    .seg_frame   (seg_frame),
    .seg_run     (seg_run),
    .seg_phi_q   (seg_phi_q),
    .seg_valid_q (seg_valid_q),
    .seg_frame_q (seg_frame_q)
  );

  jtf_pass_through u_pass_through (
    .core_clk (core_clk),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

  // sectors in ring order, each trading halo with both neighbours
  jtf_sector u_sector0 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_int),
    .seg_phi       (seg_phi_q[35:0]),
    .seg_valid     (seg_valid_q[3:0]),
    .seg_frame     (seg_frame_q),
    .load_valid    (load_valid[0]),
    .load_ready    (load_ready[0]),
    .load_kind     (load_kind),
    .load_sl       (load_sl),
    .load_addr     (load_addr),
    .load_half     (load_half),
    .load_data     (load_data[0]),
    .halo_prev_out (halo_prev[0]),
    .halo_next_out (halo_next[0]),
    .halo_prev_in  (halo_next[3]),
    .halo_next_in  (halo_prev[1]),
    .map_beat      (map_beat[0]),
    .map_frame     (map_frame[0]),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  jtf_sector u_sector1 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_int),
    .seg_phi       (seg_phi_q[71:36]),
    .seg_valid     (seg_valid_q[7:4]),
    .seg_frame     (seg_frame_q),
    .load_valid    (load_valid[1]),
    .load_ready    (load_ready[1]),
    .load_kind     (load_kind),
    .load_sl       (load_sl),
    .load_addr     (load_addr),
    .load_half     (load_half),
    .load_data     (load_data[1]),
    .halo_prev_out (halo_prev[1]),
    .halo_next_out (halo_next[1]),
    .halo_prev_in  (halo_next[0]),
    .halo_next_in  (halo_prev[2]),
    .map_beat      (map_beat[1]),
    .map_frame     (map_frame[1]),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  jtf_sector u_sector2 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_int),
    .seg_phi       (seg_phi_q[107:72]),
    .seg_valid     (seg_valid_q[11:8]),
    .seg_frame     (seg_frame_q),
    .load_valid    (load_valid[2]),
    .load_ready    (load_ready[2]),
    .load_kind     (load_kind),
    .load_sl       (load_sl),
    .load_addr     (load_addr),
    .load_half     (load_half),
    .load_data     (load_data[2]),
    .halo_prev_out (halo_prev[2]),
    .halo_next_out (halo_next[2]),
    .halo_prev_in  (halo_next[1]),
    .halo_next_in  (halo_prev[3]),
    .map_beat      (map_beat[2]),
    .map_frame     (map_frame[2]),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  jtf_sector u_sector3 (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_int),
    .seg_phi       (seg_phi_q[143:108]),
    .seg_valid     (seg_valid_q[15:12]),
    .seg_frame     (seg_frame_q),
    .load_valid    (load_valid[3]),
    .load_ready    (load_ready[3]),
    .load_kind     (load_kind),
    .load_sl       (load_sl),
    .load_addr     (load_addr),
    .load_half     (load_half),
    .load_data     (load_data[3]),
    .halo_prev_out (halo_prev[3]),
    .halo_next_out (halo_next[3]),
    .halo_prev_in  (halo_next[2]),
    .halo_next_in  (halo_prev[0]),
    .map_beat      (map_beat[3]),
    .map_frame     (map_frame[3]),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_fail     (bist_fail[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // E12: map registers
  for (genvar s = 0; s < NSECTORS; s++) begin : receive
    jtf_map_receive u_map_receive (
      .core_clk  (core_clk),
      .rst_n     (core_rst_n_int),
      .map_beat  (map_beat[s]),
      .map_frame (map_frame[s]),
      .map       (sector_map[s]),
      .map_start (map_start[s])
    );
  end

  // E13 to E16: clusters around the ring
  jtf_cluster_finder u_cluster_finder (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_int),
    .ring_map       (sector_map),
    .map_start      (map_start[0]),
    .candidate      (candidate),
    .candidate_load (candidate_load)
  );

  // E17: candidate output register
  jtf_candidate_output u_candidate_output (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_int),
    .candidate      (candidate),
    .candidate_load (candidate_load),
    .cand_data      (cand_data),
    .cand_frame     (cand_frame)
  );

  // sectors 1 to 3 run in step with sector 0, and only the control needs the early reset
  assign unused_top = ^{map_start[NSECTORS-1:1], core_early_n};

  // the top's own chains come with scan insertion
  assign unused_scan = ^scan_in[39:32];
  assign scan_out[39:32] = '0;

endmodule
