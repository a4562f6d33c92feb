// Control outputs, one of them from a flop without reset
module pbm_bank (clk, rst_n, tx0_valid, cfg_rvalid, res_valid);
 input clk;
 input rst_n;
 input tx0_valid;
 output cfg_rvalid;
 output res_valid;
 wire rvalid_next;
 wire rvalid_low;
 wire toggle;

 // cfg_rvalid has a synchronous reset
 AND2x2_ASAP7_75t_R rvalid_gate (.A(tx0_valid), .B(rst_n), .Y(rvalid_next));
 DFFHQNx1_ASAP7_75t_L rvalid_flop (.CLK(clk), .D(rvalid_next), .QN(rvalid_low));
 INVx1_ASAP7_75t_R rvalid_out (.A(rvalid_low), .Y(cfg_rvalid));

 // res_valid toggles from whatever the flop held at power-up
 DFFHQNx1_ASAP7_75t_L toggle_flop (.CLK(clk), .D(toggle), .QN(toggle));
 BUFx2_ASAP7_75t_R res_out (.A(toggle), .Y(res_valid));
endmodule
