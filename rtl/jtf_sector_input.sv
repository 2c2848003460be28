module jtf_sector_input
  import jtf_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              srst_n,
  input  logic                              early_n,
  input  logic [NSL*9-1:0]                  seg_phi,
  input  logic [NSL-1:0]                    seg_valid,
  input  logic                              seg_frame,
  input  logic                              bist_en,
  input  logic [8:0]                        bist_addr,
  input  logic                              bist_men,
  input  logic                              bist_wen,
  input  logic                              bist_ren,
  input  logic                              bist_data,
  input  logic                              bist_check,
  input  logic                              bist_expect,
  input  logic                              table_pending,
  input  logic [1:0]                        table_superlayer,
  input  logic [8:0]                        table_address,
  output logic                              table_written,
  output logic [NSL-1:0]                    sram_enable,
  output logic [NSL-1:0]                    sram_write,
  output logic [NSL-1:0]                    sram_read,
  output logic [NSL-1:0][8:0]               sram_address,
  output logic                              bist_mode,
  output logic                              bist_enable,
  output logic                              bist_write,
  output logic                              bist_read,
  output logic [8:0]                        bist_address,
  output logic                              bist_value,
  output logic                              bist_compare,
  output logic                              bist_expected,
  output logic                              bist_start,
  output logic [NSL-1:0][$clog2(NBINS)-1:0] base,
  output logic [NSL-1:0]                    base_valid,
  output logic [1:0]                        base_slot
);

  localparam int BASEW = $clog2(NBINS);
  localparam int PRODUCTW = 9 + BASEW;
  localparam logic [1:0] IDLE = 2'd3;

  logic [NSL-1:0][8:0] phi;
  logic [NSL-1:0] valid;
  logic [1:0] slot;
  logic bist_men_reg;
  logic bist_mode_late;
  logic functional;
  logic [NSL-1:0] read;
  logic [NSL-1:0] write;
  logic [NSL-1:0][PRODUCTW-1:0] product;
  logic [NSL-1:0][BASEW-1:0] bin;

  // input register and slot count
  // Slot code 3 marks cycles outside a crossing, such as those before the
  // first frame after reset. Their roads are overwritten and never mapped.
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      phi <= '0;
      valid <= '0;
      slot <= IDLE;
    end else begin
      phi <= seg_phi;
      valid <= seg_valid;
      if (seg_frame) begin
        slot <= 2'd0;
      end else if (slot == 2'd0 || slot == 2'd1) begin
        slot <= slot + 2'd1;
      end else begin
        slot <= IDLE;
      end
    end
  end

  // bist input register
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      bist_mode <= 1'b0;
      bist_men_reg <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      bist_value <= 1'b0;
      bist_compare <= 1'b0;
      bist_expected <= 1'b0;
    end else begin
      bist_mode <= bist_en;
      bist_men_reg <= bist_men;
      bist_write <= bist_wen;
      bist_read <= bist_ren;
      bist_address <= bist_addr;
      bist_value <= bist_data;
      bist_compare <= bist_check;
      bist_expected <= bist_expect;
    end
  end

  // one edge behind A_BIST_EN at a reset too, because a held table write can use the functional port then
  always_ff @(posedge core_clk) begin
    bist_mode_late <= bist_mode;
  end

  assign bist_enable = early_n && bist_en && bist_mode && bist_men_reg;
  assign bist_start = bist_en && !bist_mode;

  // address select
  // A table write takes a slot in which its superlayer has no segment, also
  // in the first edges of a core reset, where reads are already gated. The
  // functional port idles in the cycle after A_BIST_EN falls, as the SRAM
  // datasheet requires.
  assign functional = !bist_en && !bist_mode && !bist_mode_late;

  for (genvar l = 0; l < NSL; l++) begin : superlayer
    assign read[l] = valid[l] && functional;
    assign write[l] = table_pending && table_superlayer == 2'(l) && !valid[l] && functional;
    assign sram_enable[l] = (early_n && read[l]) || write[l];
    assign sram_write[l] = write[l];
    assign sram_read[l] = read[l];
    assign sram_address[l] = valid[l] ? phi[l] : table_address;
    assign product[l] = PRODUCTW'(phi[l]) * PRODUCTW'(NBINS);
    assign bin[l] = product[l][PRODUCTW-1:9];
  end

  assign table_written = |write;

  // bin base, floor(phi NBINS / 512)
  always_ff @(posedge core_clk) begin
    if (!srst_n) begin
      base_valid <= '0;
      base_slot <= IDLE;
      base <= '0;
    end else begin
      base_valid <= read;
      base_slot <= slot;
      base <= bin;
    end
  end

endmodule
