module hrc_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0(clk_functional),
    .A1(clk_test),
    .S(select_test),
    .X(clk_out)
  );

endmodule
