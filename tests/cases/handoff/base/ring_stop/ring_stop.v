// Partition with a register at each ring pin

module ring_stop (clk, ring_in, ring_out);
  input clk;
  input ring_in;
  output ring_out;

  wire captured;

  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(ring_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(captured), .QN(ring_out));
endmodule
