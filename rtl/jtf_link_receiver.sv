module jtf_link_receiver (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_srst_n,
  input  logic        core_late_n,
  input  logic        link_req,
  input  logic        link_kind,
  input  logic [1:0]  link_sector,
  input  logic [1:0]  link_sl,
  input  logic [8:0]  link_addr,
  input  logic        link_half,
  input  logic [31:0] link_data,
  output logic        link_ack,
  output logic        link_full,
  output logic        core_ready,
  input  logic        write_taken,
  output logic        write_kind,
  output logic [1:0]  write_sector,
  output logic [1:0]  write_sl,
  output logic [8:0]  write_addr,
  output logic        write_half,
  output logic [31:0] write_data
);

  logic request_sync;
  logic capture;

  // request into the cone of the SRAM pins, so no reset on its synchronizer
  jtf_sync2 u_sync_request (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (link_req),
    .sync_out (request_sync)
  );

  assign capture = core_srst_n & request_sync & !link_ack & !link_full;

  // handshake
  always_ff @(posedge core_clk) begin
    if (!core_srst_n) begin
      link_ack <= 1'b0;
    end else if (capture) begin
      link_ack <= 1'b1;
    end else if (!request_sync) begin
      link_ack <= 1'b0;
    end
  end

  // credit, kept through the first edges of a core reset so that an acknowledged write still reaches its sector
  always_ff @(posedge core_clk) begin
    if (!core_late_n) begin
      link_full <= 1'b0;
    end else if (capture) begin
      link_full <= 1'b1;
    end else if (write_taken) begin
      link_full <= 1'b0;
    end
  end

  // payload, qualified by the synchronized request
  always_ff @(posedge core_clk) begin
    if (capture) begin
      write_kind <= link_kind;
      write_sector <= link_sector;
      write_sl <= link_sl;
      write_addr <= link_addr;
      write_half <= link_half;
      write_data <= link_data;
    end
  end

  // ready falls at once with the core reset, so the fabric sees it within its synchronizer delay,
  // and rises only once the retimed reset has released the registers above
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_srst_n;
    end
  end

endmodule
