module sim_scan_held_reset (core_clk,
    data_in,
    rst_n,
    scan_en,
    test_mode,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 input rst_n;
 input scan_en;
 input test_mode;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire g0_q;
 wire g1_q;
 wire g2_q;
 wire held_low;

 sg13g2_sdfrbpq_1 f0 (.Q(f0_q),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 f1 (.Q(f1_q),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(f0_q),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 f2 (.Q(f2_q),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(f1_q),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_buf_1 f_out (.A(f2_q),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 g0 (.Q(g0_q),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(scan_in[1]),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 g1 (.Q(g1_q),
    .CLK(core_clk),
    .RESET_B(held_low),
    .SCD(g0_q),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 g2 (.Q(g2_q),
    .CLK(core_clk),
    .RESET_B(rst_n),
    .SCD(g1_q),
    .D(data_in),
    .SCE(scan_en));
 sg13g2_buf_1 g_out (.A(g2_q),
    .X(scan_out[1]));
 sg13g2_tielo hold (.L_LO(held_low));
 sg13g2_buf_1 data_buffer (.A(g2_q),
    .X(data_out));
endmodule
