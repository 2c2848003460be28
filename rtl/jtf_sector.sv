module jtf_sector
  import jtf_pkg::*;
(
  input  logic            core_clk,
  // rst_n clears asynchronously and also feeds the retimed copy
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [35:0]     seg_phi,
  input  logic [3:0]      seg_valid,
  input  logic            seg_frame,
  input  logic            load_valid,
  output logic            load_ready,
  input  logic            load_kind,
  input  logic [1:0]      load_sl,
  input  logic [8:0]      load_addr,
  input  logic            load_half,
  input  logic [31:0]     load_data,
  output logic [63:0]     halo_prev_out,
  output logic [127:0]    halo_next_out,
  input  logic [127:0]    halo_prev_in,
  input  logic [63:0]     halo_next_in,
  output logic [MAPW-1:0] map_beat,
  output logic            map_frame,
  input  logic            bist_en,
  input  logic [8:0]      bist_addr,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic            bist_data,
  input  logic            bist_check,
  input  logic            bist_expect,
  output logic [3:0]      bist_fail,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic [7:0]      scan_in,
  output logic [7:0]      scan_out
);

  logic early_n;
  logic srst_n;
  logic late_n;

  logic table_pending;
  logic [1:0] table_superlayer;
  logic [8:0] table_address;
  logic table_half;
  logic [31:0] table_data;
  logic table_written;
  logic threshold_four;

  logic [NSL-1:0] sram_enable;
  logic [NSL-1:0] sram_write;
  logic [NSL-1:0] sram_read;
  logic [NSL-1:0][8:0] sram_address;
  logic bist_mode;
  logic bist_enable;
  logic bist_write;
  logic bist_read;
  logic [8:0] bist_address;
  logic bist_value;
  logic bist_compare;
  logic bist_expected;
  logic bist_start;

  logic [NSL-1:0][$clog2(NBINS)-1:0] base;
  logic [NSL-1:0] base_valid;
  logic [1:0] base_slot;
  logic [NSL-1:0][63:0] word;
  logic [MAPBITS-1:0] classes;
  logic [1:0] road_slot;

  // scan is inserted after synthesis
  logic scan_unused;

  assign scan_unused = ^{scan_en, test_mode, scan_in};
  assign scan_out = '0;

  // retimed reset for the sram input cone
  jtf_reset_retime u_reset_retime (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .early_n (early_n),
    .srst_n  (srst_n),
    .late_n  (late_n)
  );

  jtf_load_port u_load_port (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .late_n           (late_n),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_kind        (load_kind),
    .load_sl          (load_sl),
    .load_addr        (load_addr),
    .load_half        (load_half),
    .load_data        (load_data),
    .table_written    (table_written),
    .table_pending    (table_pending),
    .table_superlayer (table_superlayer),
    .table_address    (table_address),
    .table_half       (table_half),
    .table_data       (table_data),
    .threshold_four   (threshold_four)
  );

  // load port rules, removed by synthesis
  jtf_load_rules u_load_rules (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_kind  (load_kind),
    .load_sl    (load_sl),
    .load_addr  (load_addr),
    .load_half  (load_half),
    .load_data  (load_data)
  );

  jtf_sector_input u_input (
    .core_clk         (core_clk),
    .srst_n           (srst_n),
    .early_n          (early_n),
    .seg_phi          (seg_phi),
    .seg_valid        (seg_valid),
    .seg_frame        (seg_frame),
    .bist_en          (bist_en),
    .bist_addr        (bist_addr),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .table_pending    (table_pending),
    .table_superlayer (table_superlayer),
    .table_address    (table_address),
    .table_written    (table_written),
    .sram_enable      (sram_enable),
    .sram_write       (sram_write),
    .sram_read        (sram_read),
    .sram_address     (sram_address),
    .bist_mode        (bist_mode),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address     (bist_address),
    .bist_value       (bist_value),
    .bist_compare     (bist_compare),
    .bist_expected    (bist_expected),
    .bist_start       (bist_start),
    .base             (base),
    .base_valid       (base_valid),
    .base_slot        (base_slot)
  );

  // tables and collars, one per superlayer
  for (genvar l = 0; l < NSL; l++) begin : superlayer
    jtf_table u_table (
      .core_clk     (core_clk),
      .rst_n        (rst_n),
      .enable       (sram_enable[l]),
      .write        (sram_write[l]),
      .read         (sram_read[l]),
      .address      (sram_address[l]),
      .data         (table_data),
      .half         (table_half),
      .bist_mode    (bist_mode),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_value   (bist_value),
      .word         (word[l])
    );

    jtf_bist_collar u_collar (
      .core_clk (core_clk),
      .rst_n    (rst_n),
      .late_n   (late_n),
      .start    (bist_start),
      .compare  (bist_compare),
      .expected (bist_expected),
      .word     (word[l]),
      .fail     (bist_fail[l])
    );
  end

  jtf_road_array u_road_array (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .word           (word),
    .base           (base),
    .base_valid     (base_valid),
    .base_slot      (base_slot),
    .threshold_four (threshold_four),
    .halo_prev_in   (halo_prev_in),
    .halo_next_in   (halo_next_in),
    .halo_prev_out  (halo_prev_out),
    .halo_next_out  (halo_next_out),
    .classes        (classes),
    .road_slot      (road_slot)
  );

  jtf_map_output u_map_output (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .classes   (classes),
    .road_slot (road_slot),
    .map_beat  (map_beat),
    .map_frame (map_frame)
  );

endmodule
