module xbar_tile (core_clk, egr_valid);
  input core_clk;
  output egr_valid;
  BUFx2_ASAP7_75t_R u_buffer (.A(core_clk), .Y(egr_valid));
endmodule
