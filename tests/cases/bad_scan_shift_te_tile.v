// Two short chains with one fault each: a flop of chain 0 has its scan
// enable tied low, and chain 1 is clocked through a clock gate whose test
// enable is tied low. The trace of both chains is complete.
module te_tile (core_clk, scan_en, cw_valid, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input cw_valid;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain1_a;
 wire chain1_b;
 wire gated_clock;

 SDFHx1_ASAP7_75t_L first0 (.CLK(core_clk), .D(cw_valid), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a));
 SDFHx1_ASAP7_75t_L second0 (.CLK(core_clk), .D(cw_valid), .SE(1'b0), .SI(chain0_a), .QN(chain0_b));
 INVx1_ASAP7_75t_R invert0 (.A(chain0_b), .Y(chain0_c));
 SDFHx1_ASAP7_75t_L third0 (.CLK(core_clk), .D(cw_valid), .SE(scan_en), .SI(chain0_c), .QN(scan_out[0]));

 ICGx1_ASAP7_75t_L gate1 (.CLK(core_clk), .ENA(cw_valid), .SE(1'b0), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L first1 (.CLK(gated_clock), .D(cw_valid), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a));
 BUFx2_ASAP7_75t_L buffer1 (.A(chain1_a), .Y(chain1_b));
 SDFHx1_ASAP7_75t_L second1 (.CLK(gated_clock), .D(cw_valid), .SE(scan_en), .SI(chain1_b), .QN(scan_out[1]));
endmodule
