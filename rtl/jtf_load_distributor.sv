module jtf_load_distributor (
  input  logic         core_clk,
  input  logic         core_srst_n,
  input  logic         core_late_n,
  input  logic         write_pending,
  input  logic         write_kind,
  input  logic [1:0]   write_sector,
  input  logic [1:0]   write_sl,
  input  logic [8:0]   write_addr,
  input  logic         write_half,
  input  logic [31:0]  write_data,
  output logic         write_taken,
  input  logic         bist_hold,
  output logic         load_idle,
  output logic [3:0]   load_valid,
  output logic         load_kind,
  output logic [1:0]   load_sl,
  output logic [8:0]   load_addr,
  output logic         load_half,
  output logic [127:0] load_data,
  input  logic [3:0]   load_ready,
  output logic [3:0]   core_threshold
);

  logic       offer_start;
  logic [3:0] offer_target;
  logic [3:0] offer_left;
  logic [3:0] data_low;

  // offer
  // A write that arrives while BIST holds the sectors waits in the receiver until the hold ends.
  assign offer_start = write_pending & !(|load_valid) & !bist_hold;
  assign offer_target = write_kind ? 4'hF : 4'b0001 << write_sector;
  assign offer_left = load_valid & ~load_ready;
  assign write_taken = (|load_valid) & !(|offer_left);

  // offers go on through the first edges of a core reset, as the held write may still be a table write
  always_ff @(posedge core_clk) begin
    if (!core_late_n) begin
      load_valid <= 4'd0;
    end else if (offer_start) begin
      load_valid <= offer_target;
    end else begin
      load_valid <= offer_left;
    end
  end

  // threshold read-back, four superlayers from reset on
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      core_threshold <= 4'hF;
    end else if (offer_start && write_kind) begin
      core_threshold <= write_data[3:0];
    end
  end

  // each sector's own threshold bit in bit 0
  always_ff @(posedge core_clk) begin
    if (offer_start) begin
      for (int sector = 0; sector < 4; sector++) begin
        data_low[sector] <= write_kind ? write_data[sector] : write_data[0];
      end
    end
  end

  // payload held by the receiver until the write is taken
  assign load_kind = write_kind;
  assign load_sl = write_sl;
  assign load_addr = write_addr;
  assign load_half = write_half;

  for (genvar sector = 0; sector < 4; sector++) begin : g_data
    assign load_data[32*sector +: 32] = {write_data[31:1], data_low[sector]};
  end

  assign load_idle = !(|load_valid) & (&load_ready);

endmodule
