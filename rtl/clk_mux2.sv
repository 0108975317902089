// Static clock select between two clocks.
module clk_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic select,                // static in each mode
  output logic clk_out
);

  assign clk_out = select ? clk1 : clk0;

endmodule
