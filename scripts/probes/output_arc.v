module output_arc (
  input         clk,
  input         a,
  input         b,
  input         c,
  output        q,
  output [23:0] loads
);

  wire sum_n;
  wire carry_n;
  wire d;

  FAx1_ASAP7_75t_R u_adder (.A(a), .B(b), .CI(c), .CON(carry_n), .SN(sum_n));
  INVx1_ASAP7_75t_R u_load0 (.A(carry_n), .Y(loads[0]));
  INVx1_ASAP7_75t_R u_load1 (.A(carry_n), .Y(loads[1]));
  INVx1_ASAP7_75t_R u_load2 (.A(carry_n), .Y(loads[2]));
  INVx1_ASAP7_75t_R u_load3 (.A(carry_n), .Y(loads[3]));
  INVx1_ASAP7_75t_R u_load4 (.A(carry_n), .Y(loads[4]));
  INVx1_ASAP7_75t_R u_load5 (.A(carry_n), .Y(loads[5]));
  INVx1_ASAP7_75t_R u_load6 (.A(carry_n), .Y(loads[6]));
  INVx1_ASAP7_75t_R u_load7 (.A(carry_n), .Y(loads[7]));
  INVx1_ASAP7_75t_R u_load8 (.A(carry_n), .Y(loads[8]));
  INVx1_ASAP7_75t_R u_load9 (.A(carry_n), .Y(loads[9]));
  INVx1_ASAP7_75t_R u_load10 (.A(carry_n), .Y(loads[10]));
  INVx1_ASAP7_75t_R u_load11 (.A(carry_n), .Y(loads[11]));
  INVx1_ASAP7_75t_R u_load12 (.A(carry_n), .Y(loads[12]));
  INVx1_ASAP7_75t_R u_load13 (.A(carry_n), .Y(loads[13]));
  INVx1_ASAP7_75t_R u_load14 (.A(carry_n), .Y(loads[14]));
  INVx1_ASAP7_75t_R u_load15 (.A(carry_n), .Y(loads[15]));
  INVx1_ASAP7_75t_R u_load16 (.A(carry_n), .Y(loads[16]));
  INVx1_ASAP7_75t_R u_load17 (.A(carry_n), .Y(loads[17]));
  INVx1_ASAP7_75t_R u_load18 (.A(carry_n), .Y(loads[18]));
  INVx1_ASAP7_75t_R u_load19 (.A(carry_n), .Y(loads[19]));
  INVx1_ASAP7_75t_R u_load20 (.A(carry_n), .Y(loads[20]));
  INVx1_ASAP7_75t_R u_load21 (.A(carry_n), .Y(loads[21]));
  INVx1_ASAP7_75t_R u_load22 (.A(carry_n), .Y(loads[22]));
  INVx1_ASAP7_75t_R u_load23 (.A(carry_n), .Y(loads[23]));
  INVx1_ASAP7_75t_R u_inv (.A(sum_n), .Y(d));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));

endmodule
