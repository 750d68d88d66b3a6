module xbar_slice (core_clk, cpl_valid);
  input core_clk;
  output cpl_valid;
  BUFx2_ASAP7_75t_R u_buffer (.A(core_clk), .Y(cpl_valid));
endmodule
