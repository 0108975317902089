// Saturating 32-bit event counter of a configuration status register.
module status_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  add,
  output logic [31:0] count
);

  logic near_full;
  logic [3:0] low_sum;

  // NEAR THE TOP
  // Within 7 of the maximum only the low bits can still move, so the
  // saturation test needs no carry out of the full adder.
  assign near_full = &count[31:3];
  assign low_sum = {1'b0, count[2:0]} + {1'b0, add};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (near_full) begin
      count[2:0] <= low_sum[3] ? 3'b111 : low_sum[2:0];
    end else begin
      count <= count + 32'(add);
    end
  end

endmodule
