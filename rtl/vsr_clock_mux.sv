module vsr_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // library cells keep the mux as written. left to synthesis, it was mapped
  // with a term clk_func & clk_test, through which clk_test reached the
  // output whatever the case analysis held on sel
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_test),
    .A2 (sel),
    .B1 (clk_func),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
