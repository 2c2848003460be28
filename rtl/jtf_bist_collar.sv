module jtf_bist_collar (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        late_n,
  input  logic        start,
  input  logic        compare,
  input  logic        expected,
  input  logic [63:0] word,
  output logic        fail
);

  logic [1:0] compare_delay;
  logic [1:0] expected_delay;
  logic mismatch;

  // align with the word register
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= '0;
      expected_delay <= '0;
    end else begin
      compare_delay <= {compare_delay[0], compare};
      expected_delay <= {expected_delay[0], expected};
    end
  end

  assign mismatch = compare_delay[1] && word != {64{expected_delay[1]}};

  // sticky fail
  // A core reset clears it only with the late copy, well after bist_done has fallen, so the TAP never sees
  // done together with cleared bits.
  always_ff @(posedge core_clk) begin
    if (!late_n) begin
      fail <= 1'b0;
    end else if (start) begin
      fail <= 1'b0;
    end else if (mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
