// Two scan flops in one chain behind a little logic. f is a b + !a c with the consensus term
// b & c, whose gate u3 is redundant, and g is a three-input AND that only a = b = c = 1 tests.
module small (core_clk, adc_clk, rst_n, scan_en, adc_d, out_d);
 input core_clk;
 input adc_clk;
 input rst_n;
 input scan_en;
 input [10:0] adc_d;
 output [0:0] out_d;

 wire t1;
 wire t2;
 wire t3;
 wire f;
 wire g;
 wire q0;

 sg13g2_and2_1 u1 (.A(adc_d[8]), .B(adc_d[9]), .X(t1));
 sg13g2_nor2b_1 u2 (.A(adc_d[8]), .B_N(adc_d[10]), .Y(t2));
 sg13g2_and2_1 u3 (.A(adc_d[9]), .B(adc_d[10]), .X(t3));
 sg13g2_or3_1 u4 (.A(t1), .B(t2), .C(t3), .X(f));
 sg13g2_and3_1 u5 (.A(adc_d[8]), .B(adc_d[9]), .C(adc_d[10]), .X(g));
 sg13g2_sdfrbpq_1 flop0 (.CLK(core_clk), .D(f), .RESET_B(rst_n), .SCD(adc_d[0]), .SCE(scan_en), .Q(q0));
 sg13g2_sdfrbpq_1 flop1 (.CLK(core_clk), .D(g), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .Q(out_d[0]));
endmodule
