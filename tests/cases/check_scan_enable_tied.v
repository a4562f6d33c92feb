// Scan chains with a flop held out of shift
module pbm_bank (clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire chain0_first;
 wire chain0_second;
 wire chain0_buffered;
 wire chain0_third;
 wire chain1_first;
 wire chain1_second;
 wire chain1_third;
 wire low;

 // chain 0 shifts through three flops and a buffer
 SDFHx1_ASAP7_75t_L chain0_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_first));
 SDFHx1_ASAP7_75t_L chain0_b (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_first), .QN(chain0_second));
 BUFx2_ASAP7_75t_L chain0_buffer (.A(chain0_second), .Y(chain0_buffered));
 SDFHx1_ASAP7_75t_L chain0_c (.CLK(clk), .D(chain0_second), .SE(scan_en), .SI(chain0_buffered), .QN(chain0_third));

 // chain 1 is stitched, but its middle flop has its scan enable tied low
 TIELOx1_ASAP7_75t_L chain1_tie (.L(low));
 SDFHx1_ASAP7_75t_L chain1_a (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_first));
 SDFHx1_ASAP7_75t_L chain1_b (.CLK(clk), .D(low), .SE(low), .SI(chain1_first), .QN(chain1_second));
 SDFHx1_ASAP7_75t_L chain1_c (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_second), .QN(chain1_third));

 assign scan_out[0] = chain0_third;
 assign scan_out[1] = chain1_third;
endmodule
