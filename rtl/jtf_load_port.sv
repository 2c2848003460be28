module jtf_load_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        late_n,
  input  logic        load_valid,
  output logic        load_ready,
  input  logic        load_kind,
  input  logic [1:0]  load_sl,
  input  logic [8:0]  load_addr,
  input  logic        load_half,
  input  logic [31:0] load_data,
  input  logic        table_written,
  output logic        table_pending,
  output logic [1:0]  table_superlayer,
  output logic [8:0]  table_address,
  output logic        table_half,
  output logic [31:0] table_data,
  output logic        threshold_four
);

  logic full;
  logic kind;
  logic take;
  logic threshold_write;

  // The port stays open through the first edges of a core reset, so that a table write acknowledged before
  // the reset still reaches its SRAM, and is not ready while the late clear holds the register.
  assign load_ready = late_n && !full;
  assign take = load_valid && load_ready;
  assign table_pending = full && !kind;
  assign threshold_write = full && kind;

  // load register
  always_ff @(posedge core_clk) begin
    if (!late_n) begin
      full <= 1'b0;
      kind <= 1'b0;
      table_superlayer <= '0;
      table_address <= '0;
      table_half <= 1'b0;
      table_data <= '0;
    end else if (take) begin
      full <= 1'b1;
      kind <= load_kind;
      table_superlayer <= load_sl;
      table_address <= load_addr;
      table_half <= load_half;
      table_data <= load_data;
    end else if (table_written || threshold_write) begin
      full <= 1'b0;
    end
  end

  // threshold, four superlayers after reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_four <= 1'b1;
    end else if (threshold_write) begin
      threshold_four <= table_data[0];
    end
  end

endmodule
