// Top with one partition

module chambal_rsb (ring_clk, ring_in, ring_out);
  input ring_clk;
  input ring_in;
  output ring_out;

  ring_stop u_ring_stop0 (.clk(ring_clk), .ring_in(ring_in), .ring_out(ring_out));
endmodule
