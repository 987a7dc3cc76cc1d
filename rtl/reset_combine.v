module reset_combine (
  input  wire rst_a_n,
  input  wire rst_b_n,
  output wire rst_n_out
);

  assign rst_n_out = rst_a_n & rst_b_n;

endmodule
