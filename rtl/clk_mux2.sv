// Static clock select between two clocks, built from kit cells.
module clk_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,                // static in each mode
  output logic clk_out
);

  logic select_n;

  // Kit cells keep synthesis from adding a consensus term (clk0 & clk1), which
  // would carry the idle clock past the case analysis on the select.
  INVx2_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
