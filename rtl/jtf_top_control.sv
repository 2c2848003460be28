module jtf_top_control (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         tck,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         trst_n,
  input  logic         test_mode,
  // The retimed copy samples the same reset that clears the asynchronous registers, by design.
  /* verilator lint_off SYNCASYNCNET */
  output logic         core_rst_n_int,
  /* verilator lint_on SYNCASYNCNET */
  output logic         core_srst_n,
  output logic         core_early_n,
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
  input  logic         seg_frame_q,
  output logic         seg_run,
  output logic [3:0]   load_valid,
  output logic         load_kind,
  output logic [1:0]   load_sl,
  output logic [8:0]   load_addr,
  output logic         load_half,
  output logic [127:0] load_data,
  input  logic [3:0]   load_ready,
  output logic         bist_en,
  output logic [8:0]   bist_addr,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic         bist_data,
  output logic         bist_check,
  output logic         bist_expect,
  input  logic [15:0]  bist_fail
);

  logic        fab_rst_n_int;
  logic        core_late_n;
  logic        trst_n_int;

  logic        run;
  logic        link_req;
  logic        link_kind;
  logic [1:0]  link_sector;
  logic [1:0]  link_sl;
  logic [8:0]  link_addr;
  logic        link_half;
  logic [31:0] link_data;
  logic        link_ack;
  logic        link_full;
  logic        core_ready;

  logic        write_taken;
  logic        write_kind;
  logic [1:0]  write_sector;
  logic [1:0]  write_sl;
  logic [8:0]  write_addr;
  logic        write_half;
  logic [31:0] write_data;
  logic        load_idle;
  logic [3:0]  core_threshold;

  logic        bist_request;
  logic        bist_running;
  logic        bist_done;

  // resets
  jtf_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_int)
  );

  jtf_reset_retime u_core_reset_retime (
    .clk     (core_clk),
    .rst_n   (core_rst_n_int),
    .early_n (core_early_n),
    .srst_n  (core_srst_n),
    .late_n  (core_late_n)
  );

  jtf_reset_sync u_fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_n_int)
  );

  jtf_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (trst_n_int)
  );

  // fabric side
  jtf_ahb_slave u_ahb_slave (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n_int),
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
    .run            (run),
    .link_req       (link_req),
    .link_kind      (link_kind),
    .link_sector    (link_sector),
    .link_sl        (link_sl),
    .link_addr      (link_addr),
    .link_half      (link_half),
    .link_data      (link_data),
    .link_ack       (link_ack),
    .link_full      (link_full),
    .core_ready     (core_ready),
    .bist_running   (bist_running),
    .core_threshold (core_threshold)
  );

  // core side
  jtf_link_receiver u_link_receiver (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_int),
    .core_srst_n  (core_srst_n),
    .core_late_n  (core_late_n),
    .link_req     (link_req),
    .link_kind    (link_kind),
    .link_sector  (link_sector),
    .link_sl      (link_sl),
    .link_addr    (link_addr),
    .link_half    (link_half),
    .link_data    (link_data),
    .link_ack     (link_ack),
    .link_full    (link_full),
    .core_ready   (core_ready),
    .write_taken  (write_taken),
    .write_kind   (write_kind),
    .write_sector (write_sector),
    .write_sl     (write_sl),
    .write_addr   (write_addr),
    .write_half   (write_half),
    .write_data   (write_data)
  );

  jtf_load_distributor u_load_distributor (
    .core_clk       (core_clk),
    .core_srst_n    (core_srst_n),
    .core_late_n    (core_late_n),
    .write_pending  (link_full),
    .write_kind     (write_kind),
    .write_sector   (write_sector),
    .write_sl       (write_sl),
    .write_addr     (write_addr),
    .write_half     (write_half),
    .write_data     (write_data),
    .write_taken    (write_taken),
    .bist_hold      (bist_running),
    .load_idle      (load_idle),
    .load_valid     (load_valid),
    .load_kind      (load_kind),
    .load_sl        (load_sl),
    .load_addr      (load_addr),
    .load_half      (load_half),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .core_threshold (core_threshold)
  );

  jtf_bist_controller u_bist_controller (
    .core_clk     (core_clk),
    .core_srst_n  (core_srst_n),
    .bist_request (bist_request),
    .run          (run),
    .seg_frame_q  (seg_frame_q),
    .load_idle    (load_idle),
    .seg_run      (seg_run),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect)
  );

  // test side
  jtf_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n_int),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_request (bist_request),
    .bist_done    (bist_done),
    .bist_running (bist_running),
    .bist_fail    (bist_fail)
  );

endmodule
