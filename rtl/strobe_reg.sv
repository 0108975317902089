// Phase-strobe register, cleared in scan mode and kept off the scan chains.
module strobe_reg (
  input  logic clk,
  input  logic scan_mode,
  input  logic strobe_in,
  output logic strobe_out
);

  always_ff @(posedge clk) begin
    strobe_out <= strobe_in & ~scan_mode;
  end

endmodule
