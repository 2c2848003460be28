module jtf_reset_retime (
  input  logic clk,
  input  logic rst_n,
  output logic early_n,
  output logic srst_n,
  output logic late_n
);

  logic [13:0] stage;

  // no asynchronous clear here, so both edges of the copy follow clk
  always_ff @(posedge clk) begin
    stage <= {stage[12:0], rst_n};
  end

  assign early_n = stage[0];
  assign srst_n = stage[1];

  // Registers that hold acknowledged writes clear only from the 14th edge of a reset until its release,
  // so that the first edges can still move those writes into the SRAMs.
  assign late_n = stage[1] | stage[13];

endmodule
